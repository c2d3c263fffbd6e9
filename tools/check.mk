# ----------------------------------------------------------------------
# check.mk
# Lint, simulation, equivalence, views and sign-off runs
# ----------------------------------------------------------------------

.PHONY: rtl-lint sim model-test unit-engine signoff-run ci-signoff ci-early ci-flow-check floorplan-check floorplan-faults

CLOCK_PERIOD_NS := $(call design_field,[str(d["clocks"][0]["period_ns"])])
PYTEST          := python3 -m pytest
MODEL_TESTS     := tests/model

# ----------------------------------------------------------------------
# RTL lint
# ----------------------------------------------------------------------

# Every RTL file is in a design description, and the RTL keeps to the
# rules for hand-written SystemVerilog. The cell and macro models are
# trusted.
ALL_RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(f for p in sys.argv[1:] for f in json.load(open(p))["files"]))' \
                     design.json designs/*.json)

rtl-lint:
	@for file in rtl/*.sv; do \
	    case " $(ALL_RTL_FILES) " in *" $$file "*) ;; \
	    *) echo "rtl-lint: $$file is in no design description"; exit 1;; esac; \
	done
	gatesyn lint --rules chip --top $(TOP) $(addprefix -D ,$(RTL_DEFINES)) \
	    $(addprefix --ours ,$(MACRO_MODELS) $(CELL_MODELS)) $(RTL_FILES)

# ----------------------------------------------------------------------
# Bench on the RTL
# ----------------------------------------------------------------------

# One simulator run for each entry of the bench's plusargs, each of
# which must end with BENCH PASS.
sim: $(BUILD)/sim/passed

$(BUILD)/sim/passed: $(STAMPS)/bench.sha
	rm -rf $(BUILD)/sim && mkdir -p $(BUILD)/sim
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' \
	    > $(BUILD)/sim/runs.txt
	run=0; while read -r arguments; do \
	    run=$$((run + 1)); log=$(BUILD)/sim/run$$run.log; \
	    echo "sim: $$arguments"; \
	    poppy sim $(addprefix -D,$(RTL_DEFINES)) $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS) $(BENCH_FILES) --top $(BENCH_TOP) --seed $$run \
	        $$arguments +period_ns=$(CLOCK_PERIOD_NS) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    tail -1 $$log | grep -qx 'BENCH PASS' || { tail -20 $$log; echo "sim: no BENCH PASS"; exit 1; }; \
	done < $(BUILD)/sim/runs.txt; \
	[ $$run -gt 0 ]
	touch $@

# ----------------------------------------------------------------------
# Model tests
# ----------------------------------------------------------------------

model-test:
	$(PYTEST) -q $(MODEL_TESTS)

# ----------------------------------------------------------------------
# Update engine unit tests
# ----------------------------------------------------------------------

# Every bench must pass on the model's vectors and then fail with one
# expected value changed, so the check is seen to fail on each run.
UNIT_DIR := $(BUILD)/unit

unit-engine:
	python3 tests/unit/run_engine.py --design $(DESIGN_JSON) --build $(UNIT_DIR)/engine
	python3 tests/unit/run_engine.py --design $(DESIGN_JSON) --build $(UNIT_DIR)/corrupt --corrupt

# ----------------------------------------------------------------------
# Equivalence with eqcheck
# ----------------------------------------------------------------------

# $(call equivalence,FOLDER,NETLIST[,RTL_FILES,SYN_DIR]) proves NETLIST
# equal to the RTL (by default the tree's, with the hints of its own
# synthesis), with scan_en held low and the scan outputs taken off both
# sides.
# eqcheck refuses paths through links and inputs in its own folder,
# so it runs in the real folder with the inputs one level down.
comma           := ,
EQCHECK_LIBERTY := $(subst $() ,$(comma) ,$(foreach lib,$(LAYOUT_LIBERTY),'$(lib)'))
DROP_SCAN_OUT   := perl -0pe 's{(module\s+$(TOP)\s*\()(.*?)(\)\s*;)}{my ($$h, $$p, $$t) = ($$1, $$2, $$3); $$p =~ s/\s*\bscan_out\b\s*,|,\s*\bscan_out\b//; "$$h$$p$$t"}se; s{^(\s*)output(\s+(?:\[[^\]]*\]\s*)?scan_out\s*;)}{$$1wire$$2}m'

define equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(LAYOUT_LIBERTY)) $(addprefix -D ,$(RTL_DEFINES)) --remove-port scan_out \
	    --findings $(1)/in/findings.txt -o $(1)/in/reference.v $(or $(3),$(RTL_FILES)) > $(1)/reference.log 2>&1 \
	    || { cat $(1)/reference.log; exit 1; }
	$(DROP_SCAN_OUT) $(2) > $(1)/in/netlist.v
	grep -q 'wire.*scan_out' $(1)/in/netlist.v
	cp -r $(or $(4),$(SYN_DIR))/stages $(1)/in/stages
	sed -e "s|@LIBERTY@|$(EQCHECK_LIBERTY)|" -e "s|@HINTS@|'in/stages'|" tools/equivalence.yaml > $(1)/job.yaml
	cd "$$(realpath $(1))" && eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	grep 'Verdict: EQUIVALENT' $(1)/run.log
	touch $(1)/passed
endef

$(SYN_DIR)/equivalence/passed: $(STAMPS)/equivalence.sha $(SYN_DIR)/done
	$(call equivalence,$(SYN_DIR)/equivalence,$(SYNTH_NETLIST))

$(CI_DIR)/equivalence/passed: $(STAMPS)/equivalence-place.sha $(SYN_DIR)/done
	$(call equivalence,$(CI_DIR)/equivalence,$(PLACE_NETLIST))

$(BUILD)/final/equivalence/passed: $(STAMPS)/equivalence-final.sha $(SYN_DIR)/done
	$(call equivalence,$(BUILD)/final/equivalence,$(FINAL_NETLIST))

# ----------------------------------------------------------------------
# Equivalence register by register
# ----------------------------------------------------------------------

# $(call words_reference,FOLDER,RTL_LIST,DEFINES) synthesizes the files of
# RTL_LIST without clock gates into FOLDER/$(TOP).v, and writes
# FOLDER/words.v, the design as read with those flip-flops under their
# netlist names. It serves as the golden side of a paired job.
define words_reference
	rm -rf $(1) && mkdir -p $(1)
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" SYNTH_DEFINES="$(3)" gatesyn tools/words.tcl $(2) $(FUNC_SDC) $(1) \
	    > $(1)/words.log 2>&1 || { tail -30 $(1)/words.log; exit 1; }
	test -s $(1)/words.v
endef

# $(call synthesis_proved,FOLDER) requires the self-check of the
# synthesis in FOLDER to have proved its netlist equal to the design as
# read
define synthesis_proved
	grep '\[PROOF-001\] self-check: proved' $(1)/synth.log
endef

# $(call paired_job,FOLDER,GOLDEN,GOLDEN_KIND,NETLIST,STAGES) writes the
# job of a paired run. GOLDEN_KIND is rtl for a file of words_reference
# and netlist for a netlist; the candidate's synthesis stages are the
# hints.
define paired_job
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/golden.v
	cp $(4) $(1)/in/netlist.v
	cp -r $(5) $(1)/in/stages
	sed -e "s|@LIBERTY@|$(EQCHECK_LIBERTY)|" -e "s|@GOLDEN_CELLS@|$(if $(filter rtl,$(3)),words,false)|" \
	    tools/equivalence_paired.yaml > $(1)/job.yaml
endef

# $(call paired_equivalence,FOLDER,GOLDEN,GOLDEN_KIND,NETLIST,STAGES[,GOLDEN_STAGES,UNREAD])
# proves NETLIST equal to GOLDEN register by register. Every golden
# register must have a partner, and a candidate register without one must
# be a clock gate read as an enable. With GOLDEN_STAGES, both syntheses
# must keep the same registers, and the candidate's may remove exactly the
# UNREAD ones beyond those that the golden's removes.
define paired_equivalence
	$(call paired_job,$(1),$(2),$(3),$(4),$(5))
	cd "$$(realpath $(1))" && eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	grep 'Verdict: EQUIVALENT' $(1)/run.log
	python3 tools/equivalence_registers.py $(1)/report.json \
	    $(if $(6),--ladder $(6)/ladder.txt $(5)/ladder.txt --unread $(7))
	touch $(1)/passed
endef

# $(call paired_difference,FOLDER,GOLDEN,GOLDEN_KIND,NETLIST,STAGES,REGISTER)
# is the same run on a bad input. It must end with a difference (exit 1)
# at REGISTER; a pass, no answer or a difference elsewhere alone fails.
define paired_difference
	$(call paired_job,$(1),$(2),$(3),$(4),$(5))
	cd "$$(realpath $(1))" && { eqcheck --config job.yaml > run.log 2>&1 && echo 0 > exit_code || echo $$? > exit_code; }
	grep -v 'Found difference for PO' $(1)/run.log | tail -6
	test "$$(cat $(1)/exit_code)" = 1 || { echo "paired_difference: exit $$(cat $(1)/exit_code), not a difference"; exit 1; }
	grep -q 'Verdict: NOT-EQUIVALENT' $(1)/run.log
	grep -qF 'Found difference for PO: $(6)' $(1)/run.log || { echo "paired_difference: no difference at $(6)"; exit 1; }
	touch $(1)/failed
endef

# ----------------------------------------------------------------------
# Placed design for CI
# ----------------------------------------------------------------------

# The router's database is read by the router alone, so the checks get
# a DEF, a netlist and a report from it.
$(PLACE_DEF) $(PLACE_NETLIST) $(PLACE_REPORT) &: $(STAMPS)/place-report.sha
	mkdir -p $(CI_DIR)
	CI_LIBERTY="$(LAYOUT_LIBERTY)" PLACE_ODB=$(PLACE_ODB) FLOW_SDC=$(FLOW_SDC) CI_OUT=$(CI_DIR) \
	    laypnr -exit scripts/ci_place_report.tcl > $(PLACE_REPORT) 2>&1 || { tail -20 $(PLACE_REPORT); exit 1; }

CI_MACROS := $(if $(filter wide 1000,$(VARIANT)),--macro fakeram7_256x256=4,--macro fakeram_256x128=8) --macro fakeram7_64x256=1 \
             --macro fakeram7_128x64=1

ci-flow-check: $(PLACE_REPORT)
	python3 scripts/ci_flow_check.py --report $(PLACE_REPORT) --logs $(FLOW_LOGS) $(CI_MACROS)

# The written LEF exists only after the final stage, so CI leaves out
# its reserved-track check. The pin-layer and spare-cell items must then
# fail on corrupted copies of the same DEF.
# The 1 GHz grade's start utilization misses its band, a miss listed in
# signoff/pending, so its placed check leaves that item to floorplan-final
# in make signoff, and CI still judges the grade's other items.
FLOORPLAN_SETTINGS := --config flow/config.mk --config $(OUTLINE_MK) --variant $(or $(VARIANT),default)
PLACED_FLOORPLAN   := settings,outline,$(if $(filter 1000,$(VARIANT)),,utilization,)keepouts,macros,pins,pin_layers,layers,reserved_m7,scan,spares,revision

floorplan-check: $(PLACE_DEF) $(PLACE_NETLIST)
	python3 scripts/check_floorplan.py --def $(PLACE_DEF) $(FLOORPLAN_SETTINGS) --netlist $(PLACE_NETLIST) \
	    --only $(PLACED_FLOORPLAN)

# The floorplan check on placed designs with one fault each; it must fail
# on every one
floorplan-faults: $(PLACE_DEF) $(PLACE_NETLIST)
	python3 tests/floorplan/faults.py --def $(PLACE_DEF) --work $(CI_DIR)/floorplan_faults --variant $(or $(VARIANT),default)
	python3 tests/floorplan/revision_faults.py --def $(PLACE_DEF) --netlist $(PLACE_NETLIST) \
	    --work $(CI_DIR)/revision_faults --variant $(or $(VARIANT),default)

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# $(call view_session,VIEW,CORNER,SDC) writes the timing model of one
# corner, or with VIEW = func or shift the constraints of that mode.
define view_session
	VIEW=$(1) VIEWS_DIR=$(VIEWS_DIR) FINAL_ODB=$(FINAL_ODB) FINAL_SPEF=$(FINAL_SPEF) VIEW_SDC=$(3) \
	    VIEW_LIBERTY="$(call corner_liberty,$(2))" laypnr -exit scripts/write_views.tcl \
	    > $(VIEWS_DIR)/$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/$(1).log; exit 1; }
	python3 scripts/view_header.py $(VIEWS_DIR)/$(TOP)_$(1).$(if $(filter func shift,$(1)),sdc,lib) --by scripts/write_views.tcl \
	    $(VIEW_HEADER_FLAGS)
endef

$(TIMING_VIEWS) &: $(STAMPS)/views.sha
	mkdir -p $(VIEWS_DIR)
	$(call view_session,SS,SS,$(FUNC_SDC))
	$(call view_session,TT,TT,$(FUNC_SDC))
	$(call view_session,FF,FF,$(FUNC_SDC))
	$(call view_session,func,SS,$(FUNC_SDC))
	$(call view_session,shift,SS,$(SHIFT_SDC))

# ----------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------

# The 1 GHz grade's bench runs in CI, and its coverage and mutants, which
# would take CI past its 20 minutes, in make signoff.
CI_SIGNOFF_CHECKS := $(if $(filter 1000,$(VARIANT)),lock$(comma)design$(comma)bench,lock,design,bench,coverage,mutants)

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures; the file is then committed.
SIGNOFF_FLAGS ?=

signoff-run:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS)

ci-early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF)
