# ----------------------------------------------------------------------
# synth.mk
# Synthesis with gatesyn
# ----------------------------------------------------------------------

# SS corner, RVT first for the units, LVT next, the macros last
LIBERTY_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_FAMILIES  := SEQ INVBUF SIMPLE AO OA
SYNTH_LIBERTY  := $(foreach vt,RVT LVT,$(foreach family,$(CELL_FAMILIES), \
                      $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*))) \
                  $(foreach macro,$(MACROS),$(LIBERTY_DIR)/$(macro).lib)

# Layout may also use SLVT cells, so checks of its netlists read all three
corner_liberty = $(foreach vt,RVT LVT SLVT,$(foreach family,$(CELL_FAMILIES), \
                     $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(family)_$(vt)_$(1)_nldm_*.lib*))) \
                 $(foreach macro,$(MACROS),$(LIBERTY_DIR)/$(macro).lib)
LAYOUT_LIBERTY := $(call corner_liberty,SS)

SYNTH_RESULTS  := $(TOP).v results.txt cells.txt estimate.txt paths.txt synth.log

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

# $(call synthesis,FOLDER,RTL_FILES) runs in FOLDER/run, and a result
# replaces the last one only when its content differs. SYNTH_GATE_RULE
# set to not_behind_gates gives the grade the load-enable gate rule of
# the default and wide builds, for the gate count's fault run alone.
define synthesis
	rm -rf $(1)/run
	mkdir -p $(1)/run
	printf '%s\n' $(2) > $(1)/run/rtl.f
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_GATE_RULE="$(SYNTH_GATE_RULE)" gatesyn tools/synth.tcl $(1)/run/rtl.f $(FUNC_SDC) $(1)/run \
	    > $(1)/run/synth.log 2>&1 || { tail -30 $(1)/run/synth.log; exit 1; }
	@if grep -E '\[(SDC-002|SDC-003|SDC-006)\]' $(1)/run/synth.log; then \
	    echo "synthesis: a constraint failed or left ports or registers untimed"; exit 1; fi
	grep -E '\[FLOW-04[0-2]\]' $(1)/run/synth.log
	for file in $(SYNTH_RESULTS); do $(call copy_if_changed,$(1)/run/$$file,$(1)/$$file); done
	rm -rf $(1)/stages
	mv $(1)/run/stages $(1)/stages
	touch $(1)/done
endef

$(SYN_DIR)/done: $(STAMPS)/synth.sha
	$(call synthesis,$(SYN_DIR),$(RTL_FILES))

$(SYNTH_NETLIST): $(SYN_DIR)/done
	@test -f $@
