# ----------------------------------------------------------------------
# Makefile
# Build, checks and sign-off of the DPD estimator
# ----------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -ec
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

TOP          := dpd_estimator
BUILD        := build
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

# design.json holds the RTL list in compile order and the bench.
design_field = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')

RTL_FILES       := $(call design_field,d["files"])
BENCH_TOP       := $(call design_field,[d["bench"]["top"]])
BENCH_FILES     := $(sort $(wildcard $(call design_field,d["bench"]["files"])))
BENCH_DATA      := $(sort $(shell find $(call design_field,d["bench"]["data"]) -type f))
MACROS          := fakeram_256x128 fakeram7_64x256 fakeram7_128x64
MACRO_MODELS    := $(addprefix models/,$(addsuffix .v,$(MACROS)))
CELL_MODELS     := $(filter-out $(MACRO_MODELS),$(wildcard models/*.v))

ifeq ($(strip $(RTL_FILES)),)
$(error design.json names no RTL files)
endif

FUNC_SDC        := constraints/dpd_estimator_func.sdc
SHIFT_SDC       := constraints/dpd_estimator_shift.sdc
FLOW_SDC        := constraints/dpd_estimator_flow.sdc
SHARED_SDC      := constraints/dpd_estimator_ports.tcl
SIGNOFF_CONFIG  := signoff/$(TOP)_compact_eco2.toml
IDLE_CONFIG     := signoff/$(TOP)_compact_eco2_idle.toml
BASE_CONFIG     := signoff/$(TOP)_compact.toml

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
$(eval $(call content_stamp,bench,$(RTL_FILES) $(BENCH_FILES) $(BENCH_DATA) $(MACRO_MODELS) $(CELL_MODELS) design.json tools/check.mk))
$(eval $(call content_stamp,place-report,$(PLACE_ODB) $(FLOW_SDC) $(SHARED_SDC) scripts/ci_place_report.tcl,$(CI_FLOW_TARGET)))
$(eval $(call content_stamp,equivalence-place,$(PLACE_NETLIST) $(RTL_FILES) tools/equivalence.yaml tools/check.mk))
$(eval $(call content_stamp,equivalence-final,$(FINAL_NETLIST) $(RTL_FILES) tools/equivalence.yaml tools/check.mk,final))
$(eval $(call content_stamp,views,$(FINAL_ODB) $(FINAL_SPEF) $(FUNC_SDC) $(SHIFT_SDC) $(SHARED_SDC) scripts/write_views.tcl scripts/view_header.py,final))

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: all synth equivalence equivalence-place equivalence-final views signoff ci

all: synth equivalence equivalence-final views eco2

synth: $(SYNTH_NETLIST)

equivalence: $(SYN_DIR)/equivalence/passed

equivalence-place: $(CI_DIR)/equivalence/passed

equivalence-final: $(BUILD)/final/equivalence/passed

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

# Copies the text views into views/ for a commit
.PHONY: update-views
update-views: $(TEXT_VIEWS)
	@mkdir -p views
	cp $(TEXT_VIEWS) views/

# ----------------------------------------------------------------------
# Release 1.5: metal-only change on the routed 1.4 layout
# ----------------------------------------------------------------------

# The 1.4 RTL, bench and scripts stay as they are, so the rules above
# rebuild the 1.4 layout. The patches in eco/ are applied to a copy of the
# sources under build/eco2/src, whose synthesis is the reference netlist
# of the change; the change itself is flow/eco2.tcl on the 1.4 database.
ECO_DIR           := $(BUILD)/eco2
ECO_SRC           := $(ECO_DIR)/src
ECO_SYN_DIR       := $(ECO_DIR)/syn
ECO_DESIGN        := $(ECO_DIR)/design.json
ECO_PATCHES       := eco/rtl.patch eco/model.patch eco/cases.patch eco/design.patch
ECO_SOURCES       := rtl model models tb tests design.json
ECO_RTL_FILES     := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_NETLIST       := $(abspath $(ECO_SYN_DIR)/$(TOP).v)
ECO_CASES         := $(ECO_SRC)/tests/cases

include flow/eco2.mk

ECO_FINAL_ODB     := $(ECO_RESULTS)/6_final.odb
ECO_FINAL_DEF     := $(ECO_RESULTS)/6_final.def
ECO_FINAL_GDS     := $(ECO_RESULTS)/6_final.gds
ECO_FINAL_NETLIST := $(ECO_RESULTS)/6_final.v
ECO_FINAL_SPEF    := $(ECO_RESULTS)/6_final.spef
ECO_VIEWS_DIR     := $(ECO_DIR)/views
ECO_TIMING_VIEWS  := $(addprefix $(ECO_VIEWS_DIR)/$(TOP),_SS.lib _TT.lib _FF.lib _func.sdc _shift.sdc)
ECO_TEXT_VIEWS    := $(ECO_TIMING_VIEWS) $(addprefix $(ECO_VIEWS_DIR)/$(TOP),.lef _vt.txt _spares.txt)
ECO_VIEW_FILES    := $(ECO_TEXT_VIEWS) $(addprefix $(ECO_VIEWS_DIR)/$(TOP),.gds .v .spef)
ECO_VIEW_HEADER   := --target eco2-views --layout "the routed 1.5 layout"

$(eval $(call content_stamp,eco2-sources,$(shell find $(ECO_SOURCES) -type f -not -path '*/__pycache__/*' | sort) $(ECO_PATCHES) scripts/eco_design.py))
$(eval $(call content_stamp,eco2-equivalence,$(ECO_NETLIST) $(ECO_SRC)/applied tools/equivalence.yaml tools/check.mk,eco2-synth))
$(eval $(call content_stamp,eco2-equivalence-final,$(ECO_FINAL_NETLIST) $(ECO_SRC)/applied tools/equivalence.yaml tools/check.mk,eco2-final))
$(eval $(call content_stamp,eco2-views,$(ECO_FINAL_ODB) $(ECO_FINAL_SPEF) $(FUNC_SDC) $(SHIFT_SDC) $(SHARED_SDC) scripts/write_views.tcl scripts/view_header.py,eco2-final))

.PHONY: eco2 eco2-sources eco2-synth eco2-equivalence eco2-equivalence-final eco2-views update-eco2-views

eco2: eco2-final eco2-equivalence eco2-equivalence-final eco2-views

# The patched copy, and its design description with the copy's paths
eco2-sources: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(STAMPS)/eco2-sources.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_SOURCES) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch; done
	python3 scripts/eco_design.py $(ECO_SRC)/design.json --prefix $(ECO_SRC) --out $(ECO_DESIGN)
	touch $@

eco2-synth: $(ECO_SYN_DIR)/done

$(ECO_SYN_DIR)/done: $(ECO_SRC)/applied
	$(call synthesis,$(ECO_SYN_DIR),$(ECO_RTL_FILES))

$(ECO_NETLIST): $(ECO_SYN_DIR)/done
	@test -f $@

eco2-equivalence: $(ECO_SYN_DIR)/equivalence/passed

$(ECO_SYN_DIR)/equivalence/passed: $(STAMPS)/eco2-equivalence.sha
	$(call equivalence,$(ECO_SYN_DIR)/equivalence,$(ECO_NETLIST),$(ECO_RTL_FILES),$(ECO_SYN_DIR))

eco2-equivalence-final: $(ECO_DIR)/final/equivalence/passed

$(ECO_DIR)/final/equivalence/passed: $(STAMPS)/eco2-equivalence-final.sha eco2-synth
	$(call equivalence,$(ECO_DIR)/final/equivalence,$(ECO_FINAL_NETLIST),$(ECO_RTL_FILES),$(ECO_SYN_DIR))

$(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_FINAL_SPEF) $(ECO_FINAL_ODB): eco2-final

# Hand-off views of the 1.5 layout, kept in views/eco2. The LEF is that
# of 1.4 but for its header, since the change keeps pins and outline.
eco2-views: $(ECO_VIEW_FILES)

$(ECO_VIEWS_DIR)/$(TOP).gds: eco2-final
	@mkdir -p $(@D)
	$(call copy_if_changed,$(ECO_FINAL_GDS),$@)

$(ECO_VIEWS_DIR)/$(TOP).v: eco2-final
	@mkdir -p $(@D)
	$(call copy_if_changed,$(ECO_FINAL_NETLIST),$@)

$(ECO_VIEWS_DIR)/$(TOP).spef: eco2-final
	@mkdir -p $(@D)
	$(call copy_if_changed,$(ECO_FINAL_SPEF),$@)

$(ECO_VIEWS_DIR)/$(TOP).lef: eco2-final scripts/view_header.py
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory -f flow/flow.mk -f flow/eco2.mk eco2-abstract
	cp $(ECO_RESULTS)/$(TOP).lef $@.new
	python3 scripts/view_header.py $@.new --by flow/abstract.tcl $(ECO_VIEW_HEADER)
	$(call copy_if_changed,$@.new,$@)
	rm -f $@.new

$(ECO_VIEWS_DIR)/$(TOP)_vt.txt: eco2-final scripts/vt_mix.py scripts/view_header.py
	@mkdir -p $(@D)
	python3 scripts/vt_mix.py $(ECO_FINAL_DEF) --out $@.new
	python3 scripts/view_header.py $@.new --by scripts/vt_mix.py $(ECO_VIEW_HEADER)
	$(call copy_if_changed,$@.new,$@)
	rm -f $@.new

$(ECO_VIEWS_DIR)/$(TOP)_spares.txt: eco2-final scripts/spare_list.py scripts/view_header.py
	@mkdir -p $(@D)
	python3 scripts/spare_list.py $(ECO_FINAL_DEF) --out $@.new
	python3 scripts/view_header.py $@.new --by scripts/spare_list.py $(ECO_VIEW_HEADER)
	$(call copy_if_changed,$@.new,$@)
	rm -f $@.new

$(ECO_TIMING_VIEWS): VIEWS_DIR = $(ECO_VIEWS_DIR)
$(ECO_TIMING_VIEWS): FINAL_ODB = $(ECO_FINAL_ODB)
$(ECO_TIMING_VIEWS): FINAL_SPEF = $(ECO_FINAL_SPEF)
$(ECO_TIMING_VIEWS): VIEW_HEADER_FLAGS = $(ECO_VIEW_HEADER)
$(ECO_TIMING_VIEWS) &: $(STAMPS)/eco2-views.sha
	mkdir -p $(ECO_VIEWS_DIR)
	$(call view_session,SS,SS,$(FUNC_SDC))
	$(call view_session,TT,TT,$(FUNC_SDC))
	$(call view_session,FF,FF,$(FUNC_SDC))
	$(call view_session,func,SS,$(FUNC_SDC))
	$(call view_session,shift,SS,$(SHIFT_SDC))

update-eco2-views: $(ECO_TEXT_VIEWS)
	@mkdir -p views/eco2
	cp $(ECO_TEXT_VIEWS) views/eco2/

# ----------------------------------------------------------------------
# Trial reports
# ----------------------------------------------------------------------

# Worst path of each endpoint below TRIAL_SLACK (ps) on a saved stage, by
# unit and cause: make trial-report TRIAL_STAGE=4_cts. The placement is
# timed with an ideal clock, later stages with the built tree.
TRIAL_STAGE ?= 4_cts
TRIAL_SLACK ?= 35
TRIAL_DIR    = $(CHECKS_DIR)/trial

.PHONY: trial-report

trial-report:
	@mkdir -p $(TRIAL_DIR)
	TRIAL_LIBERTY="$(LAYOUT_LIBERTY)" TRIAL_ODB=$(FLOW_RESULTS)/$(TRIAL_STAGE).odb TRIAL_SDC=$(FLOW_SDC) \
	TRIAL_PARASITICS=$(if $(filter 3_place 4_cts,$(TRIAL_STAGE)),placement,global_routing) \
	TRIAL_CLOCKS=$(if $(filter 3_place,$(TRIAL_STAGE)),ideal,propagated) TRIAL_SLACK=$(TRIAL_SLACK) \
	TRIAL_REGISTERS='u_reciprocal.k_held*' PLATFORM_DIR=$(PLATFORM_DIR) TRIAL_OUT=$(TRIAL_DIR)/$(TRIAL_STAGE).tsv \
	    $(OPENROAD_EXE) -threads 4 -exit scripts/trial_paths.tcl > $(TRIAL_DIR)/$(TRIAL_STAGE).log 2>&1
	python3 scripts/trial_report.py $(TRIAL_DIR)/$(TRIAL_STAGE).tsv --fail $(TRIAL_SLACK) | tee $(TRIAL_DIR)/$(TRIAL_STAGE).txt

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# The project's own checks of the routed 1.5 layout and the patched RTL.
# The 1.4 layout under it is the released one (run r11), which the change
# stage holds to its final DEF's SHA-256; its checks are not run again.
CHECKS_DIR     := $(BUILD)/checks
RESERVED_M7    := $(shell sed -n 's/^export RESERVED_M7_OFFSET *= *//p' flow/config.mk)
OWN_CHECKS     := floorplan-final patch-faults scan-shift-check xprop-check xprop-check-synth vt-mix clock-check \
                  m7-coupling full-pass reset-starts port-compare port-compare-power unit-engine eco2-model-test \
                  cases-regenerate revision-check revision-check-base revision-check-gates eco-taps \
                  mask-compare mask-faults spare-reach

.PHONY: $(OWN_CHECKS) idle-signoff-run

floorplan-final: eco2-final eco2-views
	python3 scripts/check_floorplan.py --def $(ECO_FINAL_DEF) $(FLOORPLAN_SETTINGS) \
	    --block-lef $(ECO_VIEWS_DIR)/$(TOP).lef --patch flow/eco2.tcl

# The used spare cells must be held to the change's list
patch-faults: eco2-final
	python3 tests/floorplan/patch_faults.py --def $(ECO_FINAL_DEF) --patch flow/eco2.tcl \
	    --work $(CHECKS_DIR)/patch_faults

scan-shift-check: eco2-final
	python3 scripts/scan_shift_check.py $(ECO_FINAL_NETLIST) --work $(CHECKS_DIR)/scan_shift

xprop-check: eco2-final
	python3 scripts/xprop_check.py $(ECO_FINAL_NETLIST) --work $(CHECKS_DIR)/xprop_final

xprop-check-synth: eco2-synth
	python3 scripts/xprop_check.py $(ECO_NETLIST) --work $(CHECKS_DIR)/xprop_synth

clock-check: eco2-final
	python3 scripts/check_clock.py --def $(ECO_FINAL_DEF) --spef $(ECO_FINAL_SPEF) --logs $(CHECKS_DIR)/clock

vt-mix: eco2-final
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/vt_mix.py $(ECO_FINAL_DEF) --out $(CHECKS_DIR)/vt_mix.txt

m7-coupling: eco2-final
	python3 scripts/m7_coupling.py $(ECO_FINAL_DEF) --offset $(RESERVED_M7) --sdc func=$(FUNC_SDC) shift=$(SHIFT_SDC) \
	    --work $(CHECKS_DIR)/m7_coupling

# Idle power. The bench and placement runs give the figures of the locked
# goals; the configuration's other checks are those of the main one. The
# sign-off command takes the release flag only for a run of every check,
# so this run leaves it out.
idle-signoff-run: eco2-final eco2-sources
	signoff run $(IDLE_CONFIG) --only bench,placement,power,ir,goals,record \
	    $(filter-out --release,$(SIGNOFF_FLAGS))

# Power by SRAM and unit, from a finished sign-off run
POWER_RUN ?= build/signoff/$(TOP)_compact-eco2

.PHONY: power-breakdown

power-breakdown:
	python3 scripts/power_breakdown.py --run $(POWER_RUN) --netlist $(ECO_FINAL_NETLIST) --out $(CHECKS_DIR)/power_breakdown.txt

# A streamed pass of all eight chains on the patched RTL, against the
# throughput limit; too long for the sign-off bench
full-pass: eco2-sources
	python3 scripts/full_pass_check.py --design $(ECO_DESIGN) --plusarg +cases=$(ECO_CASES) \
	    --out $(CHECKS_DIR)/full_pass

# The reset run from 24 random start states on the patched RTL, with the
# RTL's assertions on
reset-starts: eco2-sources
	python3 scripts/reset_starts.py --design $(ECO_DESIGN) --work $(CHECKS_DIR)/reset_starts

# Every functional port of the patched RTL against release 1.2, edge by
# edge, in the bench runs and in the two power workloads
.PHONY: port-compare port-compare-power port-compare-fault

port-compare:
	python3 scripts/port_compare.py --runs all --patch eco/rtl.patch --work $(CHECKS_DIR)/port_compare/bench

port-compare-power:
	python3 scripts/port_compare.py --runs +test=full_pass +test=idle --events --patch eco/rtl.patch \
	    --work $(CHECKS_DIR)/port_compare/power

# The comparison must see the port that the deliberate fault delays
port-compare-fault:
	python3 scripts/port_compare.py --runs +test=queue_full +test=config --patch tests/faults/output_delay.patch \
	    --expect-difference s_axis_tready --work $(CHECKS_DIR)/port_compare/fault

# The patched model's tests, and every locked case regenerated from the
# patched model and generator, byte for byte
eco2-model-test: eco2-sources
	cd $(ECO_SRC) && $(PYTEST) -q $(MODEL_TESTS)

cases-regenerate: eco2-sources
	rm -rf $(CHECKS_DIR)/cases && mkdir -p $(CHECKS_DIR)/cases
	cp -r $(ECO_SRC)/model $(ECO_SRC)/tests $(CHECKS_DIR)/cases/
	rm -rf $(CHECKS_DIR)/cases/tests/cases/*/
	cd $(CHECKS_DIR)/cases && python3 tests/gen_cases.py > generate.log
	diff -r -x revision -x __pycache__ tests/cases $(CHECKS_DIR)/cases/tests/cases
	diff -r $(ECO_CASES)/revision $(CHECKS_DIR)/cases/tests/cases/revision

# The REVISION case with the locked bench: on the patched RTL, on the 1.4
# RTL where it must fail on the responses, and on the 1.5 netlist
revision-check: eco2-sources
	python3 scripts/revision_check.py --design $(ECO_DESIGN) --cases $(ECO_CASES) --work $(CHECKS_DIR)/revision/rtl

revision-check-base: eco2-sources
	python3 scripts/revision_check.py --design design.json --cases $(ECO_CASES) --expect fail \
	    --work $(CHECKS_DIR)/revision/base

revision-check-gates: eco2-final eco2-sources
	python3 scripts/revision_check.py --netlist $(ECO_FINAL_NETLIST) --cases $(ECO_CASES) \
	    --work $(CHECKS_DIR)/revision/gates

# Each net that the change taps carries the function that it names, on
# the 1.4 netlist
eco-taps: final
	python3 scripts/eco_taps.py --flow flow/eco2.tcl --netlist $(FINAL_NETLIST) \
	    $(foreach lib,$(LAYOUT_LIBERTY),--lib $(lib))

# Spare cells left free near the response and status registers, for a
# later change of the value
SPARE_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

spare-reach: eco2-final
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/spare_reach.py $(ECO_FINAL_DEF) --registers '^u_ingest\.(response_value|status)\[' \
	    $(addprefix --lef ,$(SPARE_LEFS)) | tee $(CHECKS_DIR)/spare_reach.txt

# Masks of 1.5 against 1.4: only metal and via layers may differ, and the
# comparison must fail on a moved cell and on a base-layer shape
mask-compare: eco2-final final
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/mask_compare.py --reference $(FINAL_GDS) --changed $(ECO_FINAL_GDS) \
	    --report $(CHECKS_DIR)/masks.txt

mask-faults: final
	python3 tests/masks/faults.py --gds $(FINAL_GDS) --work $(CHECKS_DIR)/mask_faults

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

CI_STEPS := ci-signoff model-test unit-engine port-compare port-compare-fault synth $(CI_FLOW_TARGET) \
            ci-flow-check equivalence-place ci-early floorplan-check eco2-model-test cases-regenerate \
            revision-check revision-check-base

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	    echo "==== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "==== $$step passed"; \
	    else \
	        failed=$$((failed + 1)); failures="$$failures $$step"; echo "==== $$step FAILED"; \
	    fi; \
	done; \
	if [ -n "$$failures" ]; then echo "Failed steps:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
