# ----------------------------------------------------------------------
# eco1.mk
# Release 1.1 functional ECO on the routed 1.0 layout
# ----------------------------------------------------------------------

# The ECO starts from the final database of the 1.0 flow (flow.mk) and
# runs as a flow variant of its own, so 1.0 stays as it was built.

ECO_VARIANT   := eco1
ECO_RESULTS   := $(WORK)/results/asap7/dpd_estimator/$(ECO_VARIANT)
ECO_LOGS      := $(WORK)/logs/asap7/dpd_estimator/$(ECO_VARIANT)
ECO_REPORTS   := $(WORK)/reports/asap7/dpd_estimator/$(ECO_VARIANT)
BASE_RESULTS  := $(WORK)/results/asap7/dpd_estimator/base

# Inputs made by the Makefile: the netlist of the patched RTL and the
# patch computed from it
ECO_NETLIST   ?= $(PROJECT_DIR)/build/eco1/syn/dpd_estimator.v
ECO_PATCH     ?= $(PROJECT_DIR)/build/eco1/patch.tcl

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

# New registers join chains from this one on, which are one flop shorter
# than the chains below it.
export ECO_SCAN_FIRST_CHAIN = 6

# Delay cell for hold on the new scan links and registers; the margin is
# the one that the 1.0 repair kept (ECO_HOLD_MARGIN in config.mk).
export ECO_HOLD_CELL        = HB1xp67_ASAP7_75t_R

# A 1.0 net with this many new loads or more, or with one farther from
# its driver than this (um), gets a buffer of its own for them.
export ECO_TAP_LOADS        = 2
export ECO_TAP_DISTANCE     = 10
export ECO_TAP_CELL         = BUFx2_ASAP7_75t_R

ECO_STOCK = $(STOCK) FLOW_VARIANT=$(ECO_VARIANT) SYNTH_NETLIST_FILES=$(ECO_NETLIST)

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

.PHONY: eco1-route eco1-final

eco1-route: $(ECO_RESULTS)/5_route.odb
eco1-final: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/5_route.odb: $(BASE_RESULTS)/6_final.gds $(ECO_PATCH) $(PROJECT_DIR)/flow/eco1.tcl \
                            $(PROJECT_DIR)/flow/eco1.mk
	@mkdir -p $(@D)
	cp $(BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/5_3_eco1_start.odb
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_3_eco1_start.sdc
	$(ECO_STOCK) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco1.tcl RUN_LOG_NAME_STEM=5_3_eco1 \
	  ECO_PATCH=$(ECO_PATCH) ECO_START_SPEF=$(BASE_RESULTS)/6_final.spef
	cp $(ECO_RESULTS)/5_3_eco1_start.sdc $(ECO_RESULTS)/5_route.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(ECO_STOCK) do-finish
	$(ECO_STOCK) do-gds

$(ECO_RESULTS)/%.def: $(ECO_RESULTS)/%.odb
	@mkdir -p $(ECO_LOGS)
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(ECO_LOGS)/$*_def.log 2>&1

eco1-abstract: $(ECO_RESULTS)/6_final.gds
	$(ECO_STOCK) run RUN_SCRIPT=$(PROJECT_DIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=6_abstract
