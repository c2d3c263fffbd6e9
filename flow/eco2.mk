# ----------------------------------------------------------------------
# eco2.mk
# Release 1.5 metal-only change on the routed 1.4 layout
# ----------------------------------------------------------------------

# The change starts from the final database of the 1.4 flow (flow.mk)
# and runs as a flow variant of its own, so 1.4 stays as it was built.

ECO_VARIANT   := eco2
ECO_RESULTS   := $(WORK)/results/asap7/dpd_estimator/$(ECO_VARIANT)
ECO_LOGS      := $(WORK)/logs/asap7/dpd_estimator/$(ECO_VARIANT)
ECO_REPORTS   := $(WORK)/reports/asap7/dpd_estimator/$(ECO_VARIANT)
BASE_RESULTS  := $(WORK)/results/asap7/dpd_estimator/base

# The synthesis of the patched RTL, made by the Makefile
ECO_NETLIST   ?= $(PROJECT_DIR)/build/eco2/syn/dpd_estimator.v

# SHA-256 of the final DEF of run r11, the released 1.4 layout
BASE_DEF_SHA  := 0b57695fbd0607c4a9b9438884bf9300b8c0dac45b6b2047f2b5aa72b29b30ee

ECO_STOCK = $(STOCK) FLOW_VARIANT=$(ECO_VARIANT) SYNTH_NETLIST_FILES=$(ECO_NETLIST)

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

.PHONY: eco2-route eco2-final eco2-abstract

eco2-route: $(ECO_RESULTS)/5_route.odb
eco2-final: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/5_route.odb: $(BASE_RESULTS)/6_final.gds $(PROJECT_DIR)/flow/eco2.tcl $(PROJECT_DIR)/flow/eco2.mk \
                            $(PROJECT_DIR)/tools/layout_hooks.tcl
	@mkdir -p $(@D)
	@echo "$(BASE_DEF_SHA)  $(BASE_RESULTS)/6_final.def" | sha256sum --check --quiet \
	    || { echo "eco2: the rebuilt 1.4 final DEF is not that of run r11"; exit 1; }
	cp $(BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco2_start.odb
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_eco2_start.sdc
	$(ECO_STOCK) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco2.tcl RUN_LOG_NAME_STEM=6_eco2 \
	  ECO_START_SPEF=$(BASE_RESULTS)/6_final.spef
	cp $(ECO_RESULTS)/6_eco2_start.sdc $(ECO_RESULTS)/5_route.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(ECO_STOCK) do-finish
	$(ECO_STOCK) do-gds

eco2-abstract: $(ECO_RESULTS)/6_final.gds
	$(ECO_STOCK) run RUN_SCRIPT=$(PROJECT_DIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=6_abstract

# ----------------------------------------------------------------------
# Pictures of the 1.5 layout for the README and the run records
# ----------------------------------------------------------------------

# The change is drawn against the 1.4 DEF: new nets, rerouted nets and
# the used spare cells, over the whole die and in the window of the
# change. The unit colouring breaks ties in set order, so the hash seed
# is fixed.
ECO_PICTURES = $(PROJECT_DIR)/doc/layout.png $(PROJECT_DIR)/doc/change.png $(PROJECT_DIR)/runs/closing_density.png

.PHONY: eco2-pictures

eco2-pictures: $(ECO_PICTURES)

$(ECO_PICTURES) &: $(ECO_RESULTS)/6_final.gds $(BASE_RESULTS)/6_final.gds $(PROJECT_DIR)/scripts/layout_pictures.py
	PYTHONHASHSEED=0 python3 $(PROJECT_DIR)/scripts/layout_pictures.py --def $(ECO_RESULTS)/6_final.def \
	  $(foreach lef,$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SRAM_LEFS),--lef $(lef)) \
	  --units $(PROJECT_DIR)/doc/layout.png --density $(PROJECT_DIR)/runs/closing_density.png \
	  --base-def $(BASE_RESULTS)/6_final.def --base-name 1.4 \
	  --zoom 40 0 190 75 --zoom-out $(PROJECT_DIR)/doc/change.png
