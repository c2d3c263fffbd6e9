# ----------------------------------------------------------------------
# flow.mk
# Layout stages of the estimator on the stock flow
# ----------------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

include $(PROJECT_DIR)/tools/layout.mk

# ----------------------------------------------------------------------
# Inputs and folders
# ----------------------------------------------------------------------

# VARIANT selects the design: empty for the default build, release 1.6,
# wide for the wide-bank derivative, which builds in build/wide, or 1000
# for its 1 GHz grade, in build/1000. FLOW_VARIANT names a layout trial
# within that build.
VARIANT      ?=
FLOW_VARIANT ?= base
MEMORY_MAP   := $(if $(filter wide 1000,$(VARIANT)),wide,default)
CLOCK_GRADE  := $(if $(filter 1000,$(VARIANT)),1000,base)
DESIGN_BUILD := $(PROJECT_DIR)/build$(if $(VARIANT),/$(VARIANT))
WORK       ?= $(DESIGN_BUILD)/pnr
NETLIST    ?= $(DESIGN_BUILD)/syn/dpd_estimator.v
SDC        ?= $(PROJECT_DIR)/constraints/dpd_estimator$(if $(filter 1000,$(CLOCK_GRADE)),_1000)_flow.sdc
SDC_SHARED := $(if $(filter 1000,$(CLOCK_GRADE)),$(PROJECT_DIR)/constraints/dpd_estimator_flow.sdc) \
              $(PROJECT_DIR)/constraints/dpd_estimator_ports.tcl
# The stages repeat byte for byte at a fixed thread count; the trials of
# release 1.6 and its layout ran at 4.
NUM_CORES  ?= 4

CONFIG     := $(PROJECT_DIR)/flow/config.mk
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RESULTS    := $(WORK)/results/asap7/dpd_estimator/$(FLOW_VARIANT)
LOGS       := $(WORK)/logs/asap7/dpd_estimator/$(FLOW_VARIANT)
REPORTS    := $(WORK)/reports/asap7/dpd_estimator/$(FLOW_VARIANT)
OUTLINE_MK := $(RESULTS)/outline.mk

# The platform sets DONT_USE_CELLS with '=', so the list goes on make's
# command line. DFFHQx4 has no scan twin and must not come back in repair.
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

STOCK = cd $(PROJECT_DIR) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(WORK) FLOW_VARIANT=$(FLOW_VARIANT) MEMORY_MAP=$(MEMORY_MAP) CLOCK_GRADE=$(CLOCK_GRADE) \
        NUM_CORES=$(NUM_CORES) OUTLINE_MK=$(OUTLINE_MK) \
        SYNTH_NETLIST_FILES=$(NETLIST) SDC_FILE=$(SDC) \
        DONT_USE_CELLS='$(DONT_USE)'

.PHONY: floorplan place cts grt route eco final abstract pictures layout-picture clean
.DELETE_ON_ERROR:
.SECONDARY:

floorplan: $(RESULTS)/2_floorplan.odb
place:     $(RESULTS)/3_place.odb
cts:       $(RESULTS)/4_cts.odb
grt:       $(RESULTS)/5_1_grt.odb
route:     $(RESULTS)/5_2_route.odb
eco:       $(RESULTS)/5_route.odb
final:     $(RESULTS)/6_final.gds

# ----------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------

# Each stage keeps a copy of its sections of config.mk and runs again when
# one of them changes, as it does when one of its scripts changes.
floorplan_SECTIONS := Design|Libraries and corners|Floorplan
place_SECTIONS     := Placement
cts_SECTIONS       := Clock tree
route_SECTIONS     := Routing
eco_SECTIONS       := ECO

$(RESULTS)/%.settings: $(CONFIG)
	@mkdir -p $(@D)
	@awk -v titles='$($*_SECTIONS)' 'BEGIN { split(titles, wanted, "|"); for (i in wanted) keep["# " wanted[i]] = 1 } \
	  /^# -+$$/ { rule = 1; next } rule && /^# / { on = ($$0 in keep) } { rule = 0 } on' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

BANK_MASTER = $(if $(filter wide,$(MEMORY_MAP)),fakeram7_256x256,fakeram_256x128)
SRAM_LEFS = $(PLATFORM_DIR)/lef/$(BANK_MASTER).lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
            $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The compact derivative's core: the largest 3:2 core on the row and site
# grid (527 rows by 3,953 sites) whose die, 1.08 um larger on every side,
# stays within 31,150 um2, 80% of the 1.0 to 1.3 outline
FROZEN_CORE = 213.462 142.290

# The outline is written again when this file or the netlist changes, and
# keeps its date when its content is the same
$(OUTLINE_MK): $(NETLIST) $(PROJECT_DIR)/scripts/floorplan.py $(PROJECT_DIR)/flow/flow.mk
	@mkdir -p $(@D)
	python3 $(PROJECT_DIR)/scripts/floorplan.py --netlist $(NETLIST) --core $(FROZEN_CORE) \
	  $(foreach lef,$(CELL_LEFS) $(SRAM_LEFS),--lef $(lef)) --out $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(RESULTS)/1_synth.odb: $(NETLIST) $(SDC) $(SDC_SHARED) $(OUTLINE_MK)
	@mkdir -p $(@D)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(STOCK) do-1_synth

FLOORPLAN_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/,macros.tcl pins.tcl channel_keepout.tcl scan_swap.tcl pdn.tcl pdn_stacks.tcl \
                      reserve_m7.tcl parasitics.tcl)

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(RESULTS)/floorplan.settings $(FLOORPLAN_SCRIPTS)
	$(STOCK) do-floorplan

PLACE_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/,place_post.tcl scan_stitch.tcl spares.tcl revision_ties.tcl)

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(RESULTS)/place.settings $(PLACE_SCRIPTS)
	$(STOCK) do-place

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(RESULTS)/cts.settings $(PROJECT_DIR)/flow/cts_pre.tcl \
                      $(PROJECT_DIR)/flow/engine_gate_site.tcl \
                      $(PROJECT_DIR)/flow/cts_post.tcl $(PROJECT_DIR)/tools/layout.mk
	$(STOCK) do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(RESULTS)/route.settings $(PROJECT_DIR)/flow/route.tcl
	$(STOCK) do-5_1_grt

$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb
	$(STOCK) do-5_2_route

# The ECO stage ends with fill, so it writes the routed database itself.
$(RESULTS)/5_route.odb: $(RESULTS)/5_2_route.odb $(RESULTS)/eco.settings $(PROJECT_DIR)/flow/eco.tcl
	$(STOCK) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_3_eco
	$(STOCK) do-5_route.sdc

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(STOCK) do-finish
	$(STOCK) do-gds

abstract: $(RESULTS)/6_final.gds
	$(STOCK) run RUN_SCRIPT=$(PROJECT_DIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=6_abstract

# ----------------------------------------------------------------------
# DEF and pictures of each saved stage
# ----------------------------------------------------------------------

$(RESULTS)/%.def: $(RESULTS)/%.odb
	@mkdir -p $(LOGS)
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(LOGS)/$*_def.log 2>&1

$(REPORTS)/%.png: $(RESULTS)/%.def $(PROJECT_DIR)/flow/picture.tcl
	@mkdir -p $(@D)
	export QT_QPA_PLATFORM=offscreen; $(STOCK) run OPENROAD_EXE=openroad RUN_SCRIPT=$(PROJECT_DIR)/flow/picture.tcl \
	  RUN_LOG_NAME_STEM=$*_picture DEF_FILE=$< PICTURE_FILE=$@ PICTURE_WIDTH=1600

pictures: $(foreach s,2_floorplan 3_place 4_cts 5_route,$(if $(wildcard $(RESULTS)/$(s).odb),$(REPORTS)/$(s).png))

# ----------------------------------------------------------------------
# Pictures of the final layout for the README and the run record
# ----------------------------------------------------------------------

# The final DEF comes from the finishing stage (the final target).
# ``make pictures`` copies both into the repository.
PICTURE_DEF     ?= $(RESULTS)/6_final.def
UNIT_PICTURE    := $(REPORTS)/layout.png
DENSITY_PICTURE := $(REPORTS)/closing_density.png

$(UNIT_PICTURE) $(DENSITY_PICTURE) &: $(PICTURE_DEF) $(PROJECT_DIR)/scripts/layout_pictures.py
	python3 $(PROJECT_DIR)/scripts/layout_pictures.py --def $(PICTURE_DEF) \
	  $(foreach lef,$(CELL_LEFS) $(SRAM_LEFS),--lef $(lef)) \
	  --units $(UNIT_PICTURE) --density $(DENSITY_PICTURE)

layout-picture: $(UNIT_PICTURE) $(DENSITY_PICTURE)

clean:
	rm -rf $(RESULTS) $(LOGS) $(REPORTS) $(WORK)/objects/asap7/dpd_estimator/$(FLOW_VARIANT)
