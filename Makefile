# ----------------------------------------------------------------------
# Makefile
# Build, checks and sign-off of the DPD estimator
# ----------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -ec
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

TOP          := dpd_estimator

# ----------------------------------------------------------------------
# Build variant
# ----------------------------------------------------------------------

# make builds release 1.10; make VARIANT=wide builds the wide-bank
# derivative (release 1.11) in build/wide, and make VARIANT=1000 its 1 GHz
# grade with the engine clock gate (release 1.12) in build/1000, from the same sources with their own
# design descriptions, constraints, configurations and views.
VARIANT ?=
FUNC_SDC        := constraints/dpd_estimator_func.sdc
FLOW_SDC        := constraints/dpd_estimator_flow.sdc

ifeq ($(VARIANT),)
DESIGN_JSON     := design.json
BUILD           := build
VIEWS_KEPT      := views
SIGNOFF_CONFIG  := signoff/dpd_estimator_compact_lp.toml
IDLE_CONFIG     := signoff/dpd_estimator_compact_lp_idle.toml
SIGNOFF_NAME    := dpd_estimator_compact-lp
else ifeq ($(VARIANT),wide)
DESIGN_JSON     := designs/dpd_estimator_wide.json
BUILD           := build/wide
VIEWS_KEPT      := views/wide
SIGNOFF_CONFIG  := signoff/dpd_estimator_wide.toml
IDLE_CONFIG     := signoff/dpd_estimator_wide_idle.toml
SIGNOFF_NAME    := dpd_estimator_wide
else ifeq ($(VARIANT),1000)
DESIGN_JSON     := designs/dpd_estimator_1000.json
BUILD           := build/1000
VIEWS_KEPT      := views/1000
SIGNOFF_CONFIG  := signoff/dpd_estimator_1000.toml
IDLE_CONFIG     := signoff/dpd_estimator_1000_idle.toml
SIGNOFF_NAME    := dpd_estimator_1000
FUNC_SDC        := constraints/dpd_estimator_1000_func.sdc
FLOW_SDC        := constraints/dpd_estimator_1000_flow.sdc
else
$(error VARIANT is '$(VARIANT)': leave it empty for release 1.10, or set it to wide or 1000)
endif

STAMPS       := $(BUILD)/stamps
SYN_DIR      := $(BUILD)/syn
CI_DIR       := $(BUILD)/ci
VIEWS_DIR    := $(BUILD)/views
TIMING_VIEWS := $(addprefix $(VIEWS_DIR)/$(TOP),_SS.lib _TT.lib _FF.lib _func.sdc _shift.sdc)
TEXT_VIEWS   := $(TIMING_VIEWS) $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_vt.txt $(VIEWS_DIR)/$(TOP)_spares.txt
VIEW_FILES   := $(TEXT_VIEWS) $(addprefix $(VIEWS_DIR)/$(TOP),.gds .v .spef)

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

# The design description holds the RTL list in compile order, the
# defines, the macros and the bench.
design_field = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join($(1)))')

RTL_FILES       := $(call design_field,d["files"])
BENCH_TOP       := $(call design_field,[d["bench"]["top"]])
BENCH_FILES     := $(sort $(wildcard $(call design_field,d["bench"]["files"])))
BENCH_DATA      := $(sort $(shell find $(call design_field,d["bench"]["data"]) -type f))
RTL_DEFINES     := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); \
                       print(" ".join(f"{name}={value}" for name, value in d.get("defines", {}).items()))')
MACROS          := $(call design_field,d["macros"])
MACRO_MODELS    := $(addprefix models/,$(addsuffix .v,$(MACROS)))
CELL_MODELS     := $(filter-out $(MACRO_MODELS),$(wildcard models/*.v))

ifeq ($(strip $(RTL_FILES)),)
$(error $(DESIGN_JSON) names no RTL files)
endif

SHIFT_SDC       := constraints/dpd_estimator_shift.sdc
SHARED_SDC      := constraints/dpd_estimator_ports.tcl $(filter-out $(FUNC_SDC),constraints/dpd_estimator_func.sdc) \
                   $(filter-out $(FLOW_SDC),constraints/dpd_estimator_flow.sdc)

SYNTH_NETLIST   := $(SYN_DIR)/$(TOP).v

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# $(call content_stamp,NAME,FILES[,TARGETS]) defines $(STAMPS)/NAME.sha,
# which is rewritten only when the names or contents of FILES change,
# after TARGETS are made. A stage that depends on it is redone on
# content, whatever the file dates say.
define content_stamp
$(STAMPS)/$(1).sha: $(3) $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

# $(call copy_if_changed,FROM,TO) keeps the date of TO when the content
# is the same, so later stages are not redone for an identical result.
copy_if_changed = cmp -s $(1) $(2) || cp $(1) $(2)

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# CI reads the placed design through its own views of it
PLACE_DEF       := $(CI_DIR)/place.def
PLACE_NETLIST   := $(CI_DIR)/place.v
PLACE_REPORT    := $(CI_DIR)/place_report.log

include flow/flow.mk
include tools/synth.mk
include tools/sim.mk
include tools/check.mk

# Results of the flow's stages
FLOW_RESULTS    := $(RESULTS)
FLOW_LOGS       := $(LOGS)
FLOW_REPORTS    := $(REPORTS)
PLACE_ODB       := $(FLOW_RESULTS)/3_place.odb
FINAL_ODB       := $(FLOW_RESULTS)/6_final.odb
FINAL_DEF       := $(FLOW_RESULTS)/6_final.def
FINAL_GDS       := $(FLOW_RESULTS)/6_final.gds
FINAL_NETLIST   := $(FLOW_RESULTS)/6_final.v
FINAL_SPEF      := $(FLOW_RESULTS)/6_final.spef
CI_FLOW_TARGET  := place

# The flow names the netlist by its full path
$(abspath $(SYNTH_NETLIST)): $(SYN_DIR)/done
	@test -f $@

# ----------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------

$(eval $(call content_stamp,synth,$(RTL_FILES) $(FUNC_SDC) $(SHARED_SDC) tools/synth.tcl tools/synth.mk))
$(eval $(call content_stamp,equivalence,$(SYNTH_NETLIST) $(RTL_FILES) tools/equivalence.yaml tools/check.mk))
$(eval $(call content_stamp,bench,$(RTL_FILES) $(BENCH_FILES) $(BENCH_DATA) $(MACRO_MODELS) $(CELL_MODELS) $(DESIGN_JSON) tools/check.mk))
$(eval $(call content_stamp,place-report,$(PLACE_ODB) $(FLOW_SDC) $(SHARED_SDC) scripts/ci_place_report.tcl,$(CI_FLOW_TARGET)))
$(eval $(call content_stamp,equivalence-place,$(PLACE_NETLIST) $(RTL_FILES) tools/equivalence.yaml tools/check.mk))
$(eval $(call content_stamp,equivalence-final,$(FINAL_NETLIST) $(RTL_FILES) tools/equivalence.yaml tools/check.mk,final))
$(eval $(call content_stamp,views,$(FINAL_ODB) $(FINAL_SPEF) $(FUNC_SDC) $(SHIFT_SDC) $(SHARED_SDC) scripts/write_views.tcl scripts/view_header.py,final))

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: all synth equivalence equivalence-place equivalence-final views signoff ci

all: synth equivalence equivalence-final views

synth: $(SYNTH_NETLIST)

equivalence: $(SYN_DIR)/equivalence/passed

equivalence-place: $(CI_DIR)/equivalence/passed

equivalence-final: $(BUILD)/final/equivalence/passed

# The 1 GHz grade against release 1.8, for the grade alone. A copy of
# the sources gets the engine clock gate's enable tied high and REVISION
# set back to 1.8's 0x0108, and is synthesized as the grade is. Its
# netlist must equal 1.8's RTL register by register, with clock gates read
# as load enables, in two steps through 1.8's RTL synthesized without
# clock gates, whose flip-flops name the registers on both sides. One
# paired run from 1.8's RTL straight to the copy's netlist had no answer
# after 30 minutes. The registers of the gate's enable and reset are
# unread in the copy, and only they may be missing from its netlist.
# Release 1.8 is taken from its commit, REVISION_18. The copy also gets
# 1.8's readout back (the boundary rule taken out), since a paired run
# with the rule applied to 1.8's RTL instead had no answer in its 600 s
# for the first step, where 1.8's RTL as it is took 109 s.
#
# The copy's own RTL is no reference here. A paired run refuses its gate
# with a constant enable, and runs like the equivalence target's had no
# answer on it after 8 to 10 minutes, so the copy's netlist rests on the
# self-check of synthesis.
OPEN_DIR     := $(BUILD)/equivalence_open
OPEN_PATCHES := tests/equivalence/engine_open.patch tests/equivalence/revision_0108.patch \
                tests/equivalence/readout_early.patch
OPEN_UNREAD  := engine_reset u_sequencer.engine_enable

# The fault run must find the difference at the register whose load
# condition the patch inverts
OPEN_FAULT          := tests/equivalence/p_read_load.patch
OPEN_FAULT_REGISTER := u_sequencer.p_rdata_q[

# $(call open_sources,FOLDER,PATCHES) copies the tree's RTL into
# FOLDER/src with PATCHES applied, and 1.8's RTL and design descriptions
# into FOLDER/base, with its file list and defines beside them.
define open_sources
	@test "$(VARIANT)" = 1000 || { echo "$@: release 1.8 is the 1 GHz grade's, so run it with VARIANT=1000"; exit 1; }
	rm -rf $(1) && mkdir -p $(1)/src $(1)/base
	cp --parents $(RTL_FILES) $(1)/src/
	for patch in $(2); do patch -p1 --batch --forward --no-backup-if-mismatch -d $(1)/src -i $(CURDIR)/$$patch; done
	git archive --format=tar $(REVISION_18) rtl designs | tar -x -C $(1)/base
	grep -q "16'h0108" $(1)/base/rtl/dpd_ingest.sv
	python3 -c 'import json, sys; print("\n".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
	    $(1)/base/$(DESIGN_JSON) $(1)/base > $(1)/base/rtl.f
	python3 -c 'import json, sys; print(" ".join(f"{k}={v}" for k, v in json.load(open(sys.argv[1]))["defines"].items()))' \
	    $(1)/base/$(DESIGN_JSON) > $(1)/base/defines.txt
endef

# $(call open_netlists,FOLDER) synthesizes the copy and 1.8's RTL
define open_netlists
	$(call synthesis,$(1)/syn,$(addprefix $(1)/src/,$(RTL_FILES)))
	$(call synthesis_proved,$(1)/syn)
	$(call words_reference,$(1)/base_syn,$(1)/base/rtl.f,$$(cat $(1)/base/defines.txt))
endef

.PHONY: equivalence-open equivalence-open-fault

equivalence-open:
	$(call open_sources,$(OPEN_DIR)/proof,$(OPEN_PATCHES))
	$(call open_netlists,$(OPEN_DIR)/proof)
	$(call paired_equivalence,$(OPEN_DIR)/proof/base_rtl,$(OPEN_DIR)/proof/base_syn/words.v,rtl, \
	    $(OPEN_DIR)/proof/base_syn/$(TOP).v,$(OPEN_DIR)/proof/base_syn/stages)
	$(call paired_equivalence,$(OPEN_DIR)/proof/release,$(OPEN_DIR)/proof/base_syn/$(TOP).v,netlist, \
	    $(OPEN_DIR)/proof/syn/$(TOP).v,$(OPEN_DIR)/proof/syn/stages,$(OPEN_DIR)/proof/base_syn/stages,$(OPEN_UNREAD))
	@echo "equivalence-open: the grade with the engine clock always on and 1.8's readout equals release 1.8, register by register"

equivalence-open-fault:
	$(call open_sources,$(OPEN_DIR)/fault,$(OPEN_PATCHES) $(OPEN_FAULT))
	$(call open_netlists,$(OPEN_DIR)/fault)
	$(call paired_difference,$(OPEN_DIR)/fault/release,$(OPEN_DIR)/fault/base_syn/$(TOP).v,netlist, \
	    $(OPEN_DIR)/fault/syn/$(TOP).v,$(OPEN_DIR)/fault/syn/stages,$(OPEN_FAULT_REGISTER))
	@echo "equivalence-open-fault: the paired run finds the difference that $(OPEN_FAULT) makes"

# Hand-off views. The small text views are also kept in views/, and
# sign-off proves them equal to the ones built here.

views: $(VIEW_FILES)

$(VIEWS_DIR)/$(TOP).gds: final
	@mkdir -p $(@D)
	$(call copy_if_changed,$(FINAL_GDS),$@)

$(VIEWS_DIR)/$(TOP).v: final
	@mkdir -p $(@D)
	$(call copy_if_changed,$(FINAL_NETLIST),$@)

$(VIEWS_DIR)/$(TOP).spef: final
	@mkdir -p $(@D)
	$(call copy_if_changed,$(FINAL_SPEF),$@)

# The abstract, with every M7 track but the kept ones obstructed
$(VIEWS_DIR)/$(TOP).lef: final scripts/view_header.py
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory -f flow/flow.mk abstract
	cp $(FLOW_RESULTS)/$(TOP).lef $@.new
	python3 scripts/view_header.py $@.new --by flow/abstract.tcl
	$(call copy_if_changed,$@.new,$@)
	rm -f $@.new

# Threshold-voltage count by master, and the mix
$(VIEWS_DIR)/$(TOP)_vt.txt: final scripts/vt_mix.py scripts/view_header.py
	@mkdir -p $(@D)
	python3 scripts/vt_mix.py $(FINAL_DEF) --out $@.new
	python3 scripts/view_header.py $@.new --by scripts/vt_mix.py
	$(call copy_if_changed,$@.new,$@)
	rm -f $@.new

# Spare cells with their masters, places and groups
$(VIEWS_DIR)/$(TOP)_spares.txt: final scripts/spare_list.py scripts/view_header.py
	@mkdir -p $(@D)
	python3 scripts/spare_list.py $(FINAL_DEF) --out $@.new
	python3 scripts/view_header.py $@.new --by scripts/spare_list.py
	$(call copy_if_changed,$@.new,$@)
	rm -f $@.new

# Copies the text views into views/ (views/wide/ for the derivative)
# for a commit
.PHONY: update-views
update-views: $(TEXT_VIEWS)
	@mkdir -p $(VIEWS_KEPT)
	cp $(TEXT_VIEWS) $(VIEWS_KEPT)/

# The timing models' minimum period of clk is held to the least
# register-to-register period that sign-off's parasitics give the same
# layout at each corner. The figures are written from a finished sign-off
# run (make [VARIANT=...] signoff-periods PERIOD_RUN=build/signoff/NAME)
# and committed; model-period-fault must fail on the SS model of 23da72b.
PERIOD_RUN          ?= $(POWER_RUN)
PERIOD_FIGURES      := tests/cases/least_period_$(or $(VARIANT),default).csv
PERIOD_DIR           = $(CHECKS_DIR)/periods
MODEL_PERIOD_BUILDS := default=views,tests/cases/least_period_default.csv \
                       wide=views/wide,tests/cases/least_period_wide.csv \
                       1000=views/1000,tests/cases/least_period_1000.csv
MODEL_PERIOD_FAULT  := 23da72b

# $(call least_period,CORNER) times one corner in a session of its own
define least_period
	@test -f $(PERIOD_RUN)/parasitics/$(1).spef || { echo "signoff-periods: no $(PERIOD_RUN)/parasitics/$(1).spef"; exit 1; }
	LEAST_LIBERTY="$(call corner_liberty,$(1))" LEAST_ODB=$(FINAL_ODB) LEAST_SPEF=$(PERIOD_RUN)/parasitics/$(1).spef \
	LEAST_SDC=$(FUNC_SDC) LEAST_CORNER=$(1) $(OPENROAD_EXE) -threads 4 -exit scripts/least_period.tcl \
	    > $(PERIOD_DIR)/$(1).log 2>&1 || { tail -5 $(PERIOD_DIR)/$(1).log; exit 1; }
	grep -h '^least period $(1) ' $(PERIOD_DIR)/$(1).log | awk '{ print $$3 "," $$4 }' >> $(PERIOD_DIR)/figures.csv

endef

.PHONY: signoff-periods model-period model-period-fault

signoff-periods: $(FINAL_ODB)
	rm -rf $(PERIOD_DIR) && mkdir -p $(PERIOD_DIR)
	printf '%s\n' "# Generated by make signoff-periods (scripts/least_period.tcl) from sign-off's parasitics of the layout" \
	    "# whose final DEF has SHA-256 $$(sha256sum $(FINAL_DEF) | cut -c1-16)... Do not edit." \
	    "corner,least_ps" > $(PERIOD_DIR)/figures.csv
	$(foreach corner,SS TT FF,$(call least_period,$(corner)))
	test $$(grep -c '^[A-Z][A-Z],' $(PERIOD_DIR)/figures.csv) -eq 3
	cp $(PERIOD_DIR)/figures.csv $(PERIOD_FIGURES)
	cat $(PERIOD_FIGURES)

model-period:
	python3 scripts/model_period.py $(addprefix --build ,$(MODEL_PERIOD_BUILDS))

model-period-fault:
	@mkdir -p $(CHECKS_DIR)/model_period
	git show $(MODEL_PERIOD_FAULT):views/1000/$(TOP)_SS.lib > $(CHECKS_DIR)/model_period/SS_$(MODEL_PERIOD_FAULT).lib
	python3 scripts/model_period.py $(addprefix --build ,$(MODEL_PERIOD_BUILDS)) \
	    --model 1000:SS=$(CHECKS_DIR)/model_period/SS_$(MODEL_PERIOD_FAULT).lib > $(CHECKS_DIR)/model_period/fault.log || :
	cat $(CHECKS_DIR)/model_period/fault.log
	test "$$(grep '^FAIL' $(CHECKS_DIR)/model_period/fault.log | cut -c1-16)" = "FAIL 1000     SS" \
	    || { echo "model-period-fault: the check must fail on the SS model of $(MODEL_PERIOD_FAULT) alone"; exit 1; }
	@echo "model-period-fault: the check fails on the SS model of $(MODEL_PERIOD_FAULT)"

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

# The README's picture of the final layout and the placement density
# picture of the run records, drawn from the final DEF
.PHONY: pictures

PICTURE_SUFFIX := $(if $(VARIANT),_$(VARIANT))

pictures: final
	$(MAKE) --no-print-directory -f flow/flow.mk layout-picture
	cp $(FLOW_REPORTS)/layout.png doc/layout$(PICTURE_SUFFIX).png
	cp $(FLOW_REPORTS)/closing_density.png runs/closing_density$(PICTURE_SUFFIX).png

# ----------------------------------------------------------------------
# Trial reports
# ----------------------------------------------------------------------

# Worst path of each endpoint below TRIAL_SLACK (ps) on a saved stage, by
# unit and cause: make trial-report TRIAL_STAGE=4_cts. The placement is
# timed with an ideal clock, later stages with the built tree, and the
# final layout (TRIAL_STAGE=6_final) on its extracted parasitics.
TRIAL_STAGE ?= 4_cts
TRIAL_SLACK ?= 35
TRIAL_DIR    = $(CHECKS_DIR)/trial

.PHONY: trial-report

trial-report: $(if $(filter 6_final,$(TRIAL_STAGE)),$(FINAL_SPEF))
	@mkdir -p $(TRIAL_DIR)
	TRIAL_LIBERTY="$(LAYOUT_LIBERTY)" TRIAL_ODB=$(FLOW_RESULTS)/$(TRIAL_STAGE).odb TRIAL_SDC=$(FLOW_SDC) \
	TRIAL_PARASITICS=$(if $(filter 3_place 4_cts,$(TRIAL_STAGE)),placement,$(if $(filter 6_final,$(TRIAL_STAGE)),extracted,global_routing)) \
	TRIAL_SPEF=$(FINAL_SPEF) \
	TRIAL_CLOCKS=$(if $(filter 3_place,$(TRIAL_STAGE)),ideal,propagated) TRIAL_SLACK=$(TRIAL_SLACK) \
	TRIAL_REGISTERS='u_reciprocal.k_held*' PLATFORM_DIR=$(PLATFORM_DIR) TRIAL_OUT=$(TRIAL_DIR)/$(TRIAL_STAGE).tsv \
	    $(OPENROAD_EXE) -threads 4 -exit scripts/trial_paths.tcl > $(TRIAL_DIR)/$(TRIAL_STAGE).log 2>&1
	python3 scripts/trial_report.py $(TRIAL_DIR)/$(TRIAL_STAGE).tsv --fail $(TRIAL_SLACK) | tee $(TRIAL_DIR)/$(TRIAL_STAGE).txt

# Clock arrival at the 1 GHz grade's engine clock gate, and the worst setup
# and hold paths from its enable and reset registers to its ENA pin, in
# functional mode on a finished sign-off run's extracted parasitics:
# make VARIANT=1000 engine-gate-paths GATE_RUN=build/signoff/dpd_estimator_1000.
# Each corner is timed in a session of its own.
GATE_RUN     ?= $(POWER_RUN)
GATE_CELL    ?= u_engine_gate.u_icg
GATE_ENABLE  ?= u_sequencer.engine_enable
GATE_RESET   ?= engine_reset
GATE_CORNERS := SS TT FF
GATE_DIR      = $(CHECKS_DIR)/engine_gate

# $(call engine_gate_corner,CORNER) times one corner
define engine_gate_corner
	@test -f $(GATE_RUN)/parasitics/$(1).spef || { echo "engine-gate-paths: no $(GATE_RUN)/parasitics/$(1).spef"; exit 1; }
	GATE_LIBERTY="$(call corner_liberty,$(1))" GATE_ODB=$(FINAL_ODB) GATE_SDC=$(FUNC_SDC) \
	GATE_SPEF=$(GATE_RUN)/parasitics/$(1).spef GATE_CORNER=$(1) GATE_CELL=$(GATE_CELL) \
	GATE_ENABLE=$(GATE_ENABLE) GATE_RESET=$(GATE_RESET) GATE_OUT=$(GATE_DIR)/$(1).txt GATE_REPORT=$(GATE_DIR)/$(1).rpt \
	    $(OPENROAD_EXE) -threads 4 -exit scripts/engine_gate_paths.tcl > $(GATE_DIR)/$(1).log 2>&1 \
	    || { tail -5 $(GATE_DIR)/$(1).log; exit 1; }
	cat $(GATE_DIR)/$(1).txt

endef

.PHONY: engine-gate-paths

engine-gate-paths: engine-lockstep-variant $(FINAL_ODB)
	rm -rf $(GATE_DIR) && mkdir -p $(GATE_DIR)
	$(foreach corner,$(GATE_CORNERS),$(call engine_gate_corner,$(corner)))

# Clock tree cells of a saved stage by branch, with the idle estimate
# priced from release 1.8: make tree-branches TRIAL_STAGE=4_cts
.PHONY: tree-branches

tree-branches: $(FLOW_RESULTS)/$(TRIAL_STAGE).def
	@mkdir -p $(TRIAL_DIR)
	python3 scripts/tree_branches.py $< | tee $(TRIAL_DIR)/$(FLOW_VARIANT)_$(TRIAL_STAGE)_tree.txt

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# The project's own checks of the routed design
CHECKS_DIR     := $(BUILD)/checks
RESERVED_M7    := $(shell sed -n 's/^export RESERVED_M7_OFFSET *= *//p' flow/config.mk)
OWN_CHECKS     := floorplan-final revision-ties-faults scan-shift-check xprop-check xprop-check-synth vt-mix \
                  clock-check clock-faults m7-coupling grt-overflow grt-faults full-pass reset-starts port-compare \
                  port-compare-power unit-engine unit-ingest unit-ingest-fault unit-readout-boundary-fault model-test \
                  cases-regenerate revision-check revision-check-other revision-check-base revision-check-gates held-half-check \
                  held-half-check-gates held-half-fault spare-reach reset-beat reset-beat-fault floorplan-faults \
                  model-period model-period-fault engine-start \
                  $(if $(filter 1000,$(VARIANT)),revision-check-wide gate-count gate-count-fault engine-lockstep \
                  engine-lockstep-fault equivalence-open equivalence-open-fault engine-start-fault)

.PHONY: $(OWN_CHECKS) revision-check-wide idle-signoff-run

floorplan-final: final views
	python3 scripts/check_floorplan.py --def $(FINAL_DEF) $(FLOORPLAN_SETTINGS) --block-lef $(VIEWS_DIR)/$(TOP).lef \
	    --netlist $(FINAL_NETLIST)

# The REVISION item must fail on a netlist with one tie swapped
revision-ties-faults: final
	python3 tests/floorplan/revision_faults.py --def $(FINAL_DEF) --netlist $(FINAL_NETLIST) \
	    --work $(CHECKS_DIR)/revision_faults --variant $(or $(VARIANT),default)

scan-shift-check: final
	python3 scripts/scan_shift_check.py $(FINAL_NETLIST) --design $(DESIGN_JSON) --work $(CHECKS_DIR)/scan_shift

xprop-check: final
	python3 scripts/xprop_check.py $(FINAL_NETLIST) --design $(DESIGN_JSON) --work $(CHECKS_DIR)/xprop_final

xprop-check-synth: synth
	python3 scripts/xprop_check.py $(SYNTH_NETLIST) --design $(DESIGN_JSON) --work $(CHECKS_DIR)/xprop_synth

clock-check: final
	python3 scripts/check_clock.py --design $(DESIGN_JSON) --def $(FINAL_DEF) --spef $(FINAL_SPEF) \
	    --sdc func=$(FUNC_SDC) shift=$(SHIFT_SDC) --logs $(CHECKS_DIR)/clock

# The clock check must fail on a leaf buffer weakened at SS and on a wrong period
clock-faults: final
	python3 tests/clock/faults.py --design $(DESIGN_JSON) --def $(FINAL_DEF) --spef $(FINAL_SPEF) \
	    --sdc func=$(FUNC_SDC) shift=$(SHIFT_SDC) --work $(CHECKS_DIR)/clock_faults

vt-mix: final
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/vt_mix.py $(FINAL_DEF) --out $(CHECKS_DIR)/vt_mix.txt

m7-coupling: final
	python3 scripts/m7_coupling.py $(FINAL_DEF) --offset $(RESERVED_M7) --macros $(MACROS) \
	    --sdc func=$(FUNC_SDC) shift=$(SHIFT_SDC) \
	    --work $(CHECKS_DIR)/m7_coupling

# No edge of the final global route over its adjusted capacity; sign-off
# routes nothing globally, so it can't judge this
# The stage's last global route follows the power recovery, and writes
# the report named here.
GRT_REPORT := $(FLOW_REPORTS)/congestion_post_recover_power.rpt
GRT_LOG    := $(FLOW_LOGS)/5_1_grt.log

grt-overflow: grt
	python3 scripts/grt_overflow_check.py --report $(GRT_REPORT) --log $(GRT_LOG) --adjustments M2-M6=0.25,M6=0.05

grt-faults: grt
	python3 tests/grt/faults.py --report $(GRT_REPORT) --log $(GRT_LOG) --work $(CHECKS_DIR)/grt_faults

# Idle power. The bench and placement runs give the figures of the locked
# goals; the configuration's other checks are those of the main one. The
# sign-off command takes the release flag only for a run of every check,
# so this run leaves it out.
idle-signoff-run: final
	signoff run $(IDLE_CONFIG) --only bench,placement,power,ir,goals,record \
	    $(filter-out --release,$(SIGNOFF_FLAGS))

# Power by SRAM and unit, from a finished sign-off run
POWER_RUN ?= build/signoff/$(SIGNOFF_NAME)

.PHONY: power-breakdown layout-split

power-breakdown:
	python3 scripts/power_breakdown.py --run $(POWER_RUN) --netlist $(FINAL_NETLIST) --out $(CHECKS_DIR)/power_breakdown.txt

# A streamed pass of all eight chains on the RTL, against the throughput
# limit; too long for the sign-off bench
full-pass:
	python3 scripts/full_pass_check.py --design $(DESIGN_JSON) --out $(CHECKS_DIR)/full_pass

# The reset run from 24 random start states on the RTL, with the RTL's
# assertions on
reset-starts:
	python3 scripts/reset_starts.py --design $(DESIGN_JSON) --work $(CHECKS_DIR)/reset_starts

# Every functional port of the tree's RTL against release 1.2, edge by
# edge, in the bench runs and in the two power workloads. Release 1.2
# gets the readout's boundary rule (tests/ports/readout_boundary.patch),
# so that the readout's timing at the port is the tree's.
.PHONY: port-compare port-compare-power port-compare-fault

port-compare:
	python3 scripts/port_compare.py --design $(DESIGN_JSON) --runs all --work $(CHECKS_DIR)/port_compare/bench

port-compare-power:
	python3 scripts/port_compare.py --design $(DESIGN_JSON) --runs +test=full_pass +test=idle --events --work $(CHECKS_DIR)/port_compare/power

# The comparison must see the port that the deliberate fault delays
port-compare-fault:
	python3 scripts/port_compare.py --design $(DESIGN_JSON) --runs +test=queue_full +test=config --patch tests/faults/output_delay.patch \
	    --expect-difference s_axis_tready --work $(CHECKS_DIR)/port_compare/fault

# The synthesized netlists of release 1.10 and release 1.11, which the
# default and wide builds must keep
RELEASE_NETLIST_SHA_default := 3a29a62419006437dcd490232760670db658dff3a63fc619f19d6a1ff366ec04
RELEASE_NETLIST_SHA_wide    := 880b963584baabbd619a84ce14548783e763bcc1f17ee5ec725545ee022937d5
RELEASE_NAME_default        := release 1.10
RELEASE_NAME_wide           := release 1.11
RELEASE_BUILD               := $(or $(VARIANT),default)

.PHONY: release-netlist release-netlist-fault

release-netlist: synth
	@test -n "$(RELEASE_NETLIST_SHA_$(RELEASE_BUILD))" || { echo "release-netlist: no release netlist for this build"; exit 1; }
	python3 scripts/netlist_sha.py $(SYNTH_NETLIST) --sha256 $(RELEASE_NETLIST_SHA_$(RELEASE_BUILD)) \
	    --release "$(RELEASE_NAME_$(RELEASE_BUILD))"

# The same check must fail on another build's netlist: the wide build's
# against release 1.10, and the 1 GHz grade's against release 1.11
RELEASE_FAULT_OF := $(if $(filter wide,$(VARIANT)),default,$(if $(filter 1000,$(VARIANT)),wide))

release-netlist-fault: synth
	@test -n "$(RELEASE_FAULT_OF)" || { echo "release-netlist-fault: set VARIANT to wide or 1000"; exit 1; }
	@result=$$(python3 scripts/netlist_sha.py $(SYNTH_NETLIST) --sha256 $(RELEASE_NETLIST_SHA_$(RELEASE_FAULT_OF)) \
	    --release "$(RELEASE_NAME_$(RELEASE_FAULT_OF))" || true); echo "$$result"; \
	echo "$$result" | grep -q 'FAIL .*, not the netlist of $(RELEASE_NAME_$(RELEASE_FAULT_OF))'

# Every case regenerated from the model and generator, byte for byte
cases-regenerate:
	rm -rf $(CHECKS_DIR)/cases && mkdir -p $(CHECKS_DIR)/cases
	cp -r model tests $(CHECKS_DIR)/cases/
	find $(CHECKS_DIR)/cases -name __pycache__ -prune -exec rm -rf {} +
	rm -rf $(CHECKS_DIR)/cases/tests/cases/*/
	cd $(CHECKS_DIR)/cases && python3 tests/gen_cases.py > generate.log
	diff -r -x __pycache__ tests/cases $(CHECKS_DIR)/cases/tests/cases

# The REVISION case with the locked bench: on the RTL, on release 1.5's
# RTL, where it must fail on the responses alone, and on the final netlist.
# Release 1.5's RTL is that of its commit with its change applied.
REVISION_BASE        := a5ef49c
REVISION_BASE_DIR    := $(BUILD)/revision_base
REVISION_BASE_DESIGN := $(REVISION_BASE_DIR)/design.json

# The REVISION case of each build, revision, revision_wide or
# revision_1000, passes on its RTL and final netlist, and fails on another
# RTL on the responses alone: 1.10's on 1.11's RTL, 1.11's on 1.10's, and
# the grade's (release 1.12) on release 1.8's, the grade without the
# engine clock gate, taken from its commit
REVISION_VARIANT     := $(or $(VARIANT),default)
REVISION_18          := 8206e5d
REVISION_18_DIR      := $(BUILD)/revision_18
REVISION_18_DESIGN   := $(REVISION_18_DIR)/design.json
OTHER_DESIGN_default := designs/dpd_estimator_wide.json
OTHER_DESIGN_wide    := design.json
OTHER_DESIGN_1000    := $(REVISION_18_DESIGN)
OTHER_DESIGN         := $(OTHER_DESIGN_$(REVISION_VARIANT))

revision-check:
	python3 scripts/revision_check.py --design $(DESIGN_JSON) --variant $(REVISION_VARIANT) --cases tests/cases \
	    --work $(CHECKS_DIR)/revision/rtl

revision-check-other: $(filter $(REVISION_18_DESIGN),$(OTHER_DESIGN))
	python3 scripts/revision_check.py --design $(OTHER_DESIGN) --variant $(REVISION_VARIANT) --cases tests/cases \
	    --expect fail --work $(CHECKS_DIR)/revision/other

$(REVISION_18_DESIGN): scripts/copy_design.py
	rm -rf $(REVISION_18_DIR) && mkdir -p $(REVISION_18_DIR)/src
	git archive --format=tar $(REVISION_18) rtl designs/dpd_estimator_1000.json | tar -x -C $(REVISION_18_DIR)/src
	grep -q "16'h0108" $(REVISION_18_DIR)/src/rtl/dpd_ingest.sv
	python3 scripts/copy_design.py $(REVISION_18_DIR)/src/designs/dpd_estimator_1000.json \
	    --prefix $(REVISION_18_DIR)/src --out $@

# The 1 GHz grade must also fail release 1.11's case, revision_wide
revision-check-wide:
	python3 scripts/revision_check.py --design $(DESIGN_JSON) --variant wide --cases tests/cases \
	    --expect fail --work $(CHECKS_DIR)/revision/wide

$(REVISION_BASE_DESIGN): scripts/copy_design.py
	rm -rf $(REVISION_BASE_DIR) && mkdir -p $(REVISION_BASE_DIR)/src
	git archive --format=tar $(REVISION_BASE) rtl models design.json eco/rtl.patch | tar -x -C $(REVISION_BASE_DIR)/src
	patch -p1 -s -d $(REVISION_BASE_DIR)/src < $(REVISION_BASE_DIR)/src/eco/rtl.patch
	grep -q "16'h0105" $(REVISION_BASE_DIR)/src/rtl/dpd_ingest.sv
	python3 scripts/copy_design.py $(REVISION_BASE_DIR)/src/design.json --prefix $(REVISION_BASE_DIR)/src \
	    --out $@

revision-check-base: $(REVISION_BASE_DESIGN)
	python3 scripts/revision_check.py --design $(REVISION_BASE_DESIGN) --variant $(REVISION_VARIANT) \
	    --cases tests/cases --expect fail --work $(CHECKS_DIR)/revision/base

revision-check-gates: final
	python3 scripts/revision_check.py --netlist $(FINAL_NETLIST) --variant $(REVISION_VARIANT) --cases tests/cases \
	    --period-ns $(CLOCK_PERIOD_NS) --work $(CHECKS_DIR)/revision/gates

# Synthesis keeps at least 1.8's 227 load-enable clock gates behind the
# engine gate. The count must fail on the grade synthesized with the rule
# of the default and wide builds, which leaves every register behind a gate of the RTL
# ungated (71 gates).
GATE_COUNT_MIN   := 227
GATE_FAULT_DIR    = $(CHECKS_DIR)/gate_count_fault

.PHONY: gate-count gate-count-fault

gate-count: synth engine-lockstep-variant
	python3 scripts/clock_gate_count.py $(SYNTH_NETLIST) --at-least $(GATE_COUNT_MIN)

gate-count-fault: SYNTH_GATE_RULE := not_behind_gates
gate-count-fault: engine-lockstep-variant
	$(call synthesis,$(GATE_FAULT_DIR),$(RTL_FILES))
	@if python3 scripts/clock_gate_count.py $(GATE_FAULT_DIR)/$(TOP).v --at-least $(GATE_COUNT_MIN); then \
	    echo "gate-count-fault: FAIL, the count passed a netlist without the gates"; exit 1; fi
	@echo "gate-count-fault: PASS, the count fails without the gates"

# The held_half case puts commands, short packets and resets where the
# derivative's ingest holds half a capture word. It passes on each
# build's RTL and final netlist, and fails on the derivative's RTL with
# a holding register that every accepted beat loads.
.PHONY: held-half-check held-half-check-gates held-half-fault

held-half-check:
	python3 scripts/case_check.py --case held_half --design $(DESIGN_JSON) --work $(CHECKS_DIR)/held_half/rtl

held-half-check-gates: final
	python3 scripts/case_check.py --case held_half --netlist $(FINAL_NETLIST) --period-ns $(CLOCK_PERIOD_NS) \
	    --work $(CHECKS_DIR)/held_half/gates

held-half-fault:
	python3 scripts/case_check.py --case held_half --design designs/dpd_estimator_wide.json \
	    --patch tests/faults/held_half_load.patch --expect fail --work $(CHECKS_DIR)/held_half/fault

# The engine behind the 1 GHz grade's engine clock gate against the same
# RTL without the gate, register by register at every edge of the bench
# runs. The short run is saturation, the shortest run with a pass through
# the engine, and it must stop on a register when the enable rises a
# cycle late.
ENGINE_LOCKSTEP_SHORT := +test=saturation
ENGINE_LOCKSTEP_FAULT := tests/faults/engine_enable_late.patch
ENGINE_LOCKSTEP_DIR    = $(CHECKS_DIR)/engine_lockstep

.PHONY: engine-lockstep engine-lockstep-short engine-lockstep-fault engine-lockstep-variant

engine-lockstep-variant:
	@test "$(VARIANT)" = 1000 || { echo "engine-lockstep: only the 1 GHz grade has the engine clock gate, run it with VARIANT=1000"; exit 1; }

engine-lockstep: engine-lockstep-variant
	python3 scripts/engine_lockstep.py --design $(DESIGN_JSON) --runs all --work $(ENGINE_LOCKSTEP_DIR)/bench

engine-lockstep-short: engine-lockstep-variant
	python3 scripts/engine_lockstep.py --design $(DESIGN_JSON) --runs $(ENGINE_LOCKSTEP_SHORT) \
	    --work $(ENGINE_LOCKSTEP_DIR)/short

engine-lockstep-fault: engine-lockstep-variant
	python3 scripts/engine_lockstep.py --design $(DESIGN_JSON) --runs $(ENGINE_LOCKSTEP_SHORT) \
	    --patch $(ENGINE_LOCKSTEP_FAULT) --expect mismatch --work $(ENGINE_LOCKSTEP_DIR)/fault

# The ingest unit bench, with the build's defines: on the derivative it
# checks every wide capture write and the held first beat
INGEST_UNIT_FILES := rtl/dpd_pkg.sv rtl/clock_gate.sv rtl/sram_clock_gate.sv rtl/sram_128x64.sv rtl/dpd_revision.sv \
                     rtl/dpd_ingest.sv rtl/dpd_readout.sv models/ICGx1_ASAP7_75t_R.v models/ICGx5_ASAP7_75t_R.v \
                     models/TIEHIx1_ASAP7_75t_R.v models/TIELOx1_ASAP7_75t_R.v models/fakeram7_128x64.v \
                     tests/unit/tb_ingest_readout.sv
ingest_sim = $(subst {files},$(1),$(subst {top},tb_ingest_readout,$(subst {seed},$(2),$(subst {vectors},none,$(UNIT_SIM)))))

.PHONY: unit-ingest

unit-ingest:
	rm -rf $(UNIT_DIR)/ingest && mkdir -p $(UNIT_DIR)/ingest
	printf '%s\n' $(foreach define,$(RTL_DEFINES),$(subst {name},$(define),$(UNIT_DEFINE))) $(INGEST_UNIT_FILES) \
	    > $(UNIT_DIR)/ingest/files.f
	for seed in 1 2 3; do \
	    $(call ingest_sim,$(UNIT_DIR)/ingest/files.f,$$seed) > $(UNIT_DIR)/ingest/run$$seed.log 2>&1 \
	        || { tail -20 $(UNIT_DIR)/ingest/run$$seed.log; exit 1; }; \
	    tail -1 $(UNIT_DIR)/ingest/run$$seed.log | grep -qx 'tb_ingest_readout: PASS'; \
	done

# $(call ingest_fault,FOLDER,PATCH,SECTION) runs seeds 1 to 3 on a copy of
# the unit's sources with PATCH applied. Each seed must report no error
# before SECTION and then end with FAIL, so that SECTION alone catches the
# fault.
define ingest_fault
	rm -rf $(UNIT_DIR)/$(1) && mkdir -p $(UNIT_DIR)/$(1)
	cp --parents $(INGEST_UNIT_FILES) $(UNIT_DIR)/$(1)/
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(UNIT_DIR)/$(1) -i $(CURDIR)/$(2)
	printf '%s\n' $(foreach define,$(RTL_DEFINES),$(subst {name},$(define),$(UNIT_DEFINE))) \
	    $(addprefix $(UNIT_DIR)/$(1)/,$(INGEST_UNIT_FILES)) > $(UNIT_DIR)/$(1)/files.f
	for seed in 1 2 3; do \
	    $(call ingest_sim,$(UNIT_DIR)/$(1)/files.f,$$seed) > $(UNIT_DIR)/$(1)/run$$seed.log 2>&1 || :; \
	    grep -qx 'tb_ingest_readout: 0 errors before the $(3)' $(UNIT_DIR)/$(1)/run$$seed.log \
	        && tail -1 $(UNIT_DIR)/$(1)/run$$seed.log | grep -qE '^tb_ingest_readout: FAIL, [0-9]+ errors$$' \
	        || { echo "$@: seed $$seed must pass up to the $(3) and fail on them"; \
	             tail -20 $(UNIT_DIR)/$(1)/run$$seed.log; exit 1; }; \
	done
	@echo "$@: the bench fails on $(2) with seeds 1 to 3, and only from the $(3)"
endef

# The ingest unit bench must fail with a beat register that keeps its beat
# through reset, on the checks of beats ahead of a reset alone
INGEST_FAULT_PATCH := tests/faults/reset_beat_keep.patch

.PHONY: unit-ingest-fault

unit-ingest-fault:
	$(call ingest_fault,ingest_fault,$(INGEST_FAULT_PATCH),beats ahead of a reset)

# It must also fail when the readout fetches a chain's first beat while an
# earlier item still waits at the east port, on the checks of reads at
# chain boundaries alone
BOUNDARY_FAULT_PATCH := tests/faults/readout_boundary_early.patch

.PHONY: unit-readout-boundary-fault

unit-readout-boundary-fault:
	$(call ingest_fault,boundary_fault,$(BOUNDARY_FAULT_PATCH),reads at chain boundaries)

# The top-level reset bench on the build's RTL. A second copy of the
# design gets the same traffic but never the beats offered as a reset
# falls, and every port of the two must agree.
RESET_BEAT_DIR := $(CHECKS_DIR)/reset_beat
reset_beat_sim  = $(subst {files},$(1),$(subst {top},tb_reset_beat,$(subst {seed},1,$(RTL_BENCH_SIM)))) \
                  +period_ns=$(CLOCK_PERIOD_NS)

# $(call reset_beat_files,FOLDER,RTL_FILES) writes the option file of a run
define reset_beat_files
	printf '%s\n' $(foreach define,$(RTL_DEFINES),$(subst {name},$(define),$(UNIT_DEFINE))) $(2) $(MACRO_MODELS) \
	    $(CELL_MODELS) tb/tb_reset_beat.sv > $(1)/files.f
endef

.PHONY: reset-beat reset-beat-fault

reset-beat:
	rm -rf $(RESET_BEAT_DIR)/bench && mkdir -p $(RESET_BEAT_DIR)/bench
	$(call reset_beat_files,$(RESET_BEAT_DIR)/bench,$(RTL_FILES))
	$(call reset_beat_sim,$(RESET_BEAT_DIR)/bench/files.f) > $(RESET_BEAT_DIR)/bench/run.log 2>&1 \
	    || { tail -20 $(RESET_BEAT_DIR)/bench/run.log; exit 1; }
	grep '^tb_reset_beat: scenario [0-9]*, [0-9]* errors$$' $(RESET_BEAT_DIR)/bench/run.log
	tail -1 $(RESET_BEAT_DIR)/bench/run.log | grep -qx 'tb_reset_beat: PASS' \
	    || { tail -20 $(RESET_BEAT_DIR)/bench/run.log; echo "reset-beat: no PASS"; exit 1; }

# The same bench must fail with the beat register that keeps its beat
# through reset, and pass its first run, after the power-on reset
reset-beat-fault:
	rm -rf $(RESET_BEAT_DIR)/fault && mkdir -p $(RESET_BEAT_DIR)/fault
	cp --parents $(RTL_FILES) $(RESET_BEAT_DIR)/fault/
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(RESET_BEAT_DIR)/fault -i $(CURDIR)/$(INGEST_FAULT_PATCH)
	$(call reset_beat_files,$(RESET_BEAT_DIR)/fault,$(addprefix $(RESET_BEAT_DIR)/fault/,$(RTL_FILES)))
	$(call reset_beat_sim,$(RESET_BEAT_DIR)/fault/files.f) > $(RESET_BEAT_DIR)/fault/run.log 2>&1 || :
	grep -qx 'tb_reset_beat: scenario 0, 0 errors' $(RESET_BEAT_DIR)/fault/run.log \
	    && tail -1 $(RESET_BEAT_DIR)/fault/run.log | grep -qE '^tb_reset_beat: FAIL, [0-9]+ errors$$' \
	    || { echo "reset-beat-fault: the bench must pass its run after the power-on reset and fail later"; \
	         tail -20 $(RESET_BEAT_DIR)/fault/run.log; exit 1; }
	grep '^tb_reset_beat: scenario [0-9]*, [0-9]* errors$$' $(RESET_BEAT_DIR)/fault/run.log
	@echo "reset-beat-fault: the bench fails on $(INGEST_FAULT_PATCH)"

# The top-level bench from a power-on state with the reciprocal's K index
# at 5 and, on the grade, the engine gate closed. It plays the saturation
# case after a reset of the minimum length, whose coefficients match only
# if the reset has reached the engine.
ENGINE_START_DIR  := $(CHECKS_DIR)/engine_start
ENGINE_START_CASE := saturation
engine_start_sim   = $(subst {files},$(1),$(subst {top},tb_engine_start,$(subst {seed},1,$(2)))) \
                     +period_ns=$(CLOCK_PERIOD_NS) +test=$(ENGINE_START_CASE)

# $(call engine_start_files,FOLDER,RTL_FILES) writes the option file of a run
define engine_start_files
	printf '%s\n' $(foreach define,$(RTL_DEFINES),$(subst {name},$(define),$(UNIT_DEFINE))) $(2) $(MACRO_MODELS) \
	    $(CELL_MODELS) tb/tb_engine_start.sv > $(1)/files.f
endef

.PHONY: engine-start engine-start-fault

engine-start:
	rm -rf $(ENGINE_START_DIR)/bench && mkdir -p $(ENGINE_START_DIR)/bench
	$(call engine_start_files,$(ENGINE_START_DIR)/bench,$(RTL_FILES))
	$(call engine_start_sim,$(ENGINE_START_DIR)/bench/files.f,$(RTL_BENCH_SIM)) > $(ENGINE_START_DIR)/bench/run.log 2>&1 \
	    || { tail -20 $(ENGINE_START_DIR)/bench/run.log; exit 1; }
	grep -qx 'tb_engine_start: PASS' $(ENGINE_START_DIR)/bench/run.log \
	    || { tail -20 $(ENGINE_START_DIR)/bench/run.log; echo "engine-start: no PASS"; exit 1; }
	grep '^tb_engine_start: [0-9]* edges' $(ENGINE_START_DIR)/bench/run.log

# The same bench must fail with the reset term dropped from the engine
# gate's enable, from the first coefficient beat on and on the east port
# alone. The RTL's
# assertions are left out, since one of them sees the fault at once.
ENGINE_START_FAULT := tests/faults/engine_reset_lost.patch

engine-start-fault:
	@test "$(VARIANT)" = 1000 || { echo "$@: only the 1 GHz grade has the engine clock gate, run it with VARIANT=1000"; exit 1; }
	rm -rf $(ENGINE_START_DIR)/fault && mkdir -p $(ENGINE_START_DIR)/fault
	cp --parents $(RTL_FILES) $(ENGINE_START_DIR)/fault/
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ENGINE_START_DIR)/fault -i $(CURDIR)/$(ENGINE_START_FAULT)
	$(call engine_start_files,$(ENGINE_START_DIR)/fault,$(addprefix $(ENGINE_START_DIR)/fault/,$(RTL_FILES)))
	$(call engine_start_sim,$(ENGINE_START_DIR)/fault/files.f,$(RTL_BENCH_SIM_NO_ASSERT)) \
	    > $(ENGINE_START_DIR)/fault/run.log 2>&1 || :
	grep -q '^tb_engine_start: ERROR edge [0-9]*: coefficient beat 0: ' $(ENGINE_START_DIR)/fault/run.log \
	    && grep -qE '^tb_engine_start: FAIL, [0-9]+ errors$$' $(ENGINE_START_DIR)/fault/run.log \
	    && test -z "$$(grep '^tb_engine_start: ERROR' $(ENGINE_START_DIR)/fault/run.log \
	                   | grep -v ': coefficient beat [0-9]*: \|: response [0-9]*: ')" \
	    || { echo "engine-start-fault: the bench must fail on the east port alone, from coefficient beat 0"; \
	         tail -20 $(ENGINE_START_DIR)/fault/run.log; exit 1; }
	grep '^tb_engine_start: ERROR' $(ENGINE_START_DIR)/fault/run.log
	@echo "engine-start-fault: the bench fails on $(ENGINE_START_FAULT)"

# Spare cells left free near the response and status registers, for a
# later change of the read logic
SPARE_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

spare-reach: final
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/spare_reach.py $(FINAL_DEF) --registers '^u_ingest\.(response_value|status)\[' \
	    $(addprefix --lef ,$(SPARE_LEFS)) | tee $(CHECKS_DIR)/spare_reach.txt

# Placed cells, hold buffers and power of the final layout by cause,
# from a finished sign-off run and its idle twin
layout-split:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/layout_split.py --def $(FINAL_DEF) --netlist $(FINAL_NETLIST) \
	    --power $(POWER_RUN)/power/instances.tsv --idle-power $(POWER_RUN)-idle/power/instances.tsv \
	    $(addprefix --lef ,$(SPARE_LEFS)) --out $(CHECKS_DIR)/layout_split

# The sign-off command and every own check run, whatever the others gave,
# and the target fails if any of them failed.
signoff: all
	@failed=""; \
	for step in signoff-run idle-signoff-run power-breakdown $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# Steps named wide: run on the wide-bank derivative and steps named 1000:
# on its 1 GHz grade. The default's and the derivative's netlists must
# stay those of releases 1.10 and 1.11, so that their layouts and sign-off
# stand, and each check must fail on another build's netlist. The
# floorplan check's fault runs of the derivative and the grade, and the
# grade's equivalence with release 1.8, run in make signoff, which keeps
# CI near its 20 minutes.
CI_STEPS := ci-signoff model-test unit-engine unit-ingest unit-ingest-fault unit-readout-boundary-fault port-compare \
            port-compare-fault synth release-netlist \
            $(CI_FLOW_TARGET) ci-flow-check equivalence-place ci-early floorplan-check floorplan-faults cases-regenerate \
            revision-check revision-check-other revision-check-base held-half-check held-half-fault \
            model-period model-period-fault \
            wide:ci-signoff wide:unit-ingest wide:unit-ingest-fault wide:unit-readout-boundary-fault wide:synth \
            wide:release-netlist wide:release-netlist-fault \
            wide:$(CI_FLOW_TARGET) wide:ci-flow-check wide:equivalence-place wide:ci-early wide:floorplan-check \
            wide:port-compare wide:revision-check wide:revision-check-other wide:held-half-check \
            1000:ci-signoff 1000:unit-ingest 1000:unit-readout-boundary-fault 1000:synth 1000:release-netlist-fault \
            1000:$(CI_FLOW_TARGET) 1000:ci-flow-check \
            1000:equivalence-place 1000:ci-early 1000:floorplan-check 1000:revision-check \
            1000:revision-check-other 1000:revision-check-wide 1000:gate-count 1000:gate-count-fault \
            1000:engine-lockstep-short 1000:engine-lockstep-fault \
            reset-beat reset-beat-fault wide:reset-beat wide:reset-beat-fault 1000:reset-beat 1000:reset-beat-fault

ci:
	@passed=0; failed=0; failures=""; begin=$$(date +%s); \
	for step in $(CI_STEPS); do \
	    echo "==== $$step"; start=$$(date +%s); \
	    case $$step in *:*) target="VARIANT=$${step%%:*} $${step#*:}";; *) target=$$step;; esac; \
	    if $(MAKE) --no-print-directory $$target; then \
	        passed=$$((passed + 1)); result=passed; \
	    else \
	        failed=$$((failed + 1)); failures="$$failures $$step"; result=FAILED; \
	    fi; \
	    echo "==== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failures" ]; then echo "Failed steps:$$failures"; fi; \
	echo "$$passed passed, $$failed failed in $$(( $$(date +%s) - begin )) s"; \
	[ $$failed -eq 0 ]
