# ----------------------------------------------------------------------
# config.mk
# Layout settings of the DPD coefficient estimator
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

export PROJECT_DIR        := $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_DIR            = $(PROJECT_DIR)/flow

export PLATFORM            = asap7
export DESIGN_NAME         = dpd_estimator

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/syn/dpd_estimator.v
export VERILOG_FILES        = $(SYNTH_NETLIST_FILES)
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/dpd_estimator_flow.sdc

# The stock flow drops SDC_FILE after synthesis, and the constraints are
# read again after the clock tree, so they also go under a name of their own.
export CONSTRAINTS_SDC      = $(SDC_FILE)

# MEMORY_MAP is wide for the wide-bank derivative, whose capture and P
# sets take two 256 x 256 macros each
MEMORY_MAP                 ?= default
BANK_MASTER                 = $(if $(filter wide,$(MEMORY_MAP)),fakeram7_256x256,fakeram_256x128)
SRAM_MASTERS                = $(BANK_MASTER) fakeram7_64x256 fakeram7_128x64
export BANK_MASTER
export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS      = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# ----------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------

# RVT comes first, so flops, clock buffers, ties, taps and fill are RVT.
export ASAP7_USE_VT         = RVT LVT SLVT
export CORNER               = WC
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock wires estimated on M5, and resistance on M8 and M9
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# DIE_AREA and CORE_AREA come from scripts/floorplan.py
include $(OUTLINE_MK)

# Channel between the banks of a pair, whose pins face each other. The
# gap between the capture and P rows, above the regressor, takes the
# rest of the north edge and must be at least the regressor's width with
# its halos (35.41 um): with four channels of 10.8 um it is 36.3 um.
# A wide macro's pin edge brings the 512 data pins of two 256 x 128
# edges, so its channel takes 10.8 um for every 512 pins that carry a
# signal: 1,024 between the capture macros, and 768 between the P
# macros, whose bits 255:192 carry none. The gap is then 42.6 um.
# The derivative's regressor keeps the place that it has in 1.6, 2.7 um
# west of the middle of its gap, since the scan pins are spread from its
# edges and must stay where 1.4 to 1.6 have them.
ifeq ($(MEMORY_MAP),wide)
export CAPTURE_CHANNEL      = 21.6
export P_CHANNEL            = 16.2
export REGRESSOR_X          = 91.196
else
export CAPTURE_CHANNEL      = 10.8
export P_CHANNEL            = 10.8
endif
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.08
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl

# Soft keep-outs along the capture macros' pin edges and below them, on
# the 1 GHz grade: its layouts of release 1.9 ran one or two global-route
# tracks over there (runs/t13_1000_engine_gate_trials.rst)
ifeq ($(CLOCK_GRADE),1000)
export CAPTURE_PIN_KEEPOUT  = 3
export CAPTURE_MOUTH_KEEPOUT = 6
endif

# Edge of the regressor that its pins face. The placer puts the gates
# that read its 256 data outputs west of it (x 20 to 76 um), so with the
# pins facing east all 513 such connections crossed the macro on M6, the
# one horizontal layer over it: 4% of the placement's wire, and every
# edge over capacity at the end of global route lay on that crossing
# (runs/t08_lp_split.rst, runs/t09_lp_trials.rst).
export REGRESSOR_PINS       = west
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/pdn_stacks.tcl

# Every third M7 track, counted from the die origin, stays free for the top
export RESERVED_M7_OFFSET   = 0.016
export RESERVED_M7_PITCH    = 0.192

export SCAN_CHAINS          = 16
export SCAN_ENABLE_PORT     = scan_en
export SCAN_IN_PORT         = scan_in
export SCAN_OUT_PORT        = scan_out

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY        = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_post.tcl

# Spare-cell groups on a square grid, each point at the centre of its
# cell. Every register must lie within SPARE_REACH (um) of a group after
# legalization, which moves 99% of the registers by under 1.5 um. With
# 3 um kept for it, a cell's corners may be 17 um from its point, so the
# pitch is at most 24 um: 9 by 6 points on the core.
export SPARE_PITCH          = 24
export SPARE_REACH          = 20

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

export CTS_BUF_LIST         = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R

# Slew that the leaves aim at on the register clock pins (ps), above the
# 37.5 ps that the builder takes from the libraries: larger leaf clusters
# took the idle power from 3.38 to 3.27 mW on the release placement, with
# the clock-pin slew at SS at 46.7 ps against the 60 ps of the clock check
# (runs/t09_lp_trials.rst, trial t24).
export CLOCK_LEAF_SLEW      = 45

# Leaf buffers, which drive the registers: BUFx4 alone. BUFx12f leaves
# drew most of the tree's power when idle, and without BUFx12f in the
# tree at all the latency at SS passed the clock check's 400 ps
# (runs/t09_lp_trials.rst). With BUFx8 among the leaves the builder sized
# larger leaf clusters up, and the idle power missed its goal on the first
# layouts of the derivative (runs/t10_wide_trials.rst) and of release
# 1.10, whose ungated trunk grew from 159 to 177 buffers and 88 of them
# BUFx12f; with BUFx4 leaves that layout drew 3.22 mW idle against 3.38
# (runs/r19_releases_1_10_to_1_12.rst).
export CTS_LEAF_BUF_LIST    = BUFx4_ASAP7_75t_R

# Skew bound of the tree build (ps). Branches behind the synthesized clock
# gates, two buffer levels under a leaf, came 35 to 60 ps after the
# ungated leaves with no bound, and the routed skew at SS reached 63.5 ps.
# A bound of 40 ps built fewer buffers, but read 30 to 54 ps at SS in the
# clock check, by placement, against its 55.5 ps (runs/t09_lp_trials.rst).
export CLOCK_TREE_SKEW      = 30
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL          = $(FLOW_DIR)/cts_pre.tcl
export SRAM_CLOCK_OFFSET    = 15

# Threshold voltage of the SRAM clock gates, whose RVT flavour left the
# macro clock pins at 65 ps of transition at SS against 60 ps
export SRAM_CLOCK_GATE_VT   = SL
export POST_CTS_TCL         = $(FLOW_DIR)/cts_post.tcl

# Hold is repaired once, on the routed and extracted layout (ECO below).
# The repairs after the tree and at global route worked on estimated wires
# and each padded ends that met hold narrowly; in 1.5 they left 4,340 of
# the 5,217 hold buffers (runs/t08_lp_split.rst). Before routing, only a
# hold miss of more than 100 ps would be repaired, which no trial had.
export HOLD_SLACK_MARGIN    = -100
export SETUP_SLACK_MARGIN   = 0

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M6
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export SKIP_REPORT_METRICS  = 1

# ----------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------

# Slack kept in hand after routing, in ps: by repair, and on every path
# through a cell that the threshold recovery moves up. With the extracted
# parasitics the routed stage read setup within 1 ps and hold within 3 ps
# of sign-off on the compact layout, so the hold margin keeps the block's
# floor of +10 ps at FF with 5 ps to spare. The setup margin and recovery
# slack were set against the placement estimates that the stage used
# before, and are kept, since the power goals are met with them.
export ECO_SETUP_MARGIN     = 35
export ECO_HOLD_MARGIN      = 15
export ECO_VT_SLACK         = 40

# Scan inputs get a delay cell below this routed hold slack, which only
# shift data pass. The scan links are the block's worst hold paths.
export ECO_SCAN_HOLD_MARGIN = 20
export ECO_SCAN_HOLD_CELL   = HB1xp67_ASAP7_75t_R

# ----------------------------------------------------------------------
# Layout program
# ----------------------------------------------------------------------

# Options that only the layout program takes, from the settings above
include $(PROJECT_DIR)/tools/layout.mk
