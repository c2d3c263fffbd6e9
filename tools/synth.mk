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

# The run works in its own folder, and a result replaces the last one
# only when its content differs.
$(SYN_DIR)/done: $(STAMPS)/synth.sha
	rm -rf $(SYN_DIR)/run
	mkdir -p $(SYN_DIR)/run
	printf '%s\n' $(RTL_FILES) > $(SYN_DIR)/run/rtl.f
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" gatesyn tools/synth.tcl $(SYN_DIR)/run/rtl.f $(FUNC_SDC) $(SYN_DIR)/run \
	    > $(SYN_DIR)/run/synth.log 2>&1 || { tail -30 $(SYN_DIR)/run/synth.log; exit 1; }
	@if grep -E '\[(SDC-002|SDC-003|SDC-006)\]' $(SYN_DIR)/run/synth.log; then \
	    echo "synthesis: a constraint failed or left ports or registers untimed"; exit 1; fi
	grep -E '\[FLOW-04[0-2]\]' $(SYN_DIR)/run/synth.log
	for file in $(SYNTH_RESULTS); do $(call copy_if_changed,$(SYN_DIR)/run/$$file,$(SYN_DIR)/$$file); done
	rm -rf $(SYN_DIR)/stages
	mv $(SYN_DIR)/run/stages $(SYN_DIR)/stages
	touch $@

$(SYNTH_NETLIST): $(SYN_DIR)/done
	@test -f $@
