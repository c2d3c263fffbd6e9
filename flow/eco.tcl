# ----------------------------------------------------------------------
# eco.tcl
# Timing repair, threshold recovery and fill after routing
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

set setup_target $::env(ECO_SETUP_MARGIN)
set hold_target  $::env(ECO_HOLD_MARGIN)

# The extractor takes via resistance from the technology's cut layers,
# which the platform leaves at zero; its estimates give them in kohm. With
# the vias left out, this stage read up to 31 ps more setup slack than
# sign-off on long lane-to-quadratic-form paths.
set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# The extraction reaches the timer only through a parasitics file, read
# for each corner. Without it this stage timed the routed wires by their
# placement estimates, and read 44 ps more setup slack than sign-off on
# the P read data into the lanes.
proc extract {} {
  dict for {layer ohms} $::via_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_3_eco.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Hold is repaired to its target through the clock's hold uncertainty,
# with a repair margin just under zero. With a margin above zero the
# router's repair also pads every end that meets hold narrowly, for
# coupling and variation, which the target already holds: it is the
# block's floor plus the flow-to-sign-off difference measured on extracted
# parasitics. In trial t2 that padding put 759 buffers on a layout with 3
# ends below the target (runs/t08_lp_split.rst).
if {![info exists ::hold_uncertainty]} {
  utl::error FLW 975 "The constraints set no hold_uncertainty"
}

proc repair_to_targets {} {
  set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::hold_target}] [get_clocks clk]
  repair_timing -setup_margin $::setup_target -hold_margin -0.1
  set_clock_uncertainty -hold $::hold_uncertainty [get_clocks clk]
}

proc timing_summary {label} {
  utl::info FLW 971 [format "%-22s setup WNS %8.1f ps TNS %10.1f ps, hold WNS %8.1f ps, %d slews over" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [sta::max_slew_violation_count]]
}

extract
timing_summary "routed"

# ----------------------------------------------------------------------
# Scan inputs
# ----------------------------------------------------------------------

# A scan link is one clock-to-output against the hold time: with both
# flops on one clock leaf no skew helps, and across gated branches the
# capture clock can come later. These links are the block's worst hold
# paths, and sign-off reads them 7 ps below this stage. Each scan input
# below ECO_SCAN_HOLD_MARGIN gets a delay cell on SI, placed at the flop,
# which only shift data pass. The spare flops, whose SI is tied, are on
# no chain and are skipped.
proc short_scan_links {} {
  set short_links {}
  set links 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      continue
    }
    incr links
    set pin [get_pins -quiet "[string map {\[ \\[ \] \\]} [$inst getName]]/SI"]
    if {$pin eq ""} {
      utl::error FLW 973 "No timing pin for [$inst getName]/SI"
    }
    if {[get_property $pin slack_min] < $::env(ECO_SCAN_HOLD_MARGIN)} {
      lappend short_links $inst
    }
  }
  utl::info FLW 974 "[llength $short_links] of $links scan inputs below $::env(ECO_SCAN_HOLD_MARGIN) ps of hold slack"
  return $short_links
}

set short_links [short_scan_links]

set ::scan_hold_index 0

proc add_scan_hold_cells {flops} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ECO_SCAN_HOLD_CELL)]
  foreach inst $flops {
    set si  [$inst findITerm SI]
    set net [$si getNet]
    set name "scan_hold_[incr ::scan_hold_index]"
    set cell [odb::dbInst_create $block $master $name]
    set delayed [odb::dbNet_create $block "${name}_net"]
    $si disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $delayed
    $si connect $delayed
    $cell setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
    $cell setPlacementStatus PLACED
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# ----------------------------------------------------------------------
# Repair on the routed design
# ----------------------------------------------------------------------

# Only where routing left a miss, a slew over its limit or a short scan
# input: the touched nets are routed again from what is left of their
# wires. Setup repair can leave a long wire behind a small inverter, whose
# slew only the routed parasitics show, and sign-off read one such net at
# 349 ps where this stage saw it under the 320 ps limit, so slew is
# repaired here with a margin of 20%.
#
# Repair leaves the spare cells alone. Their gates, tie cells and tie
# nets are dont_touch. The spare flops can't be, as the tree builder
# stops on a dont_touch flop, but their inputs are tied and their outputs
# open, so no path or net that repair works on reaches them.
if {[llength $short_links] || [sta::max_slew_violation_count] > 0
    || [worst_slack -max] < $setup_target || [worst_slack -min] < $hold_target} {
  global_route -start_incremental
  add_scan_hold_cells $short_links
  global_connect
  repair_design -slew_margin 20
  repair_to_targets
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1
  extract
  timing_summary "repaired"
}

# ----------------------------------------------------------------------
# Threshold recovery
# ----------------------------------------------------------------------

# Cells with slack to spare go one threshold up (SLVT to LVT, LVT to RVT),
# those with most slack first. The variants share their layout, so the
# wiring stays. A swap stands only if every path through the cell keeps
# the recovery margin; cells in series then share the spare slack.
# Spare cells keep their RVT masters for later changes, and clock gates
# their threshold voltage.
proc output_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc raise_threshold {from to floor} {
  set candidates {}
  foreach cell [get_cells *] {
    if {[string match spare_* [get_full_name $cell]]} {
      continue
    }
    # Clock gates keep the threshold voltage that the tree was built with
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set ref [get_property $cell ref_name]
    if {![regexp "^(.+)_ASAP7_75t_${from}\$" $ref -> base]} {
      continue
    }
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_${to}]
    set slack [output_slack $cell]
    if {$twin ne "" && $slack >= $floor} {
      lappend candidates [list $slack $cell [lindex $twin 0] [lindex [get_lib_cells */$ref] 0]]
    }
  }
  set kept 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack cell twin original
    replace_cell $cell $twin
    if {[output_slack $cell] < $floor} {
      replace_cell $cell $original
    } else {
      incr kept
    }
  }
  utl::info FLW 972 "$from to $to: $kept of [llength $candidates] cells with slack over $floor ps"
}

raise_threshold SL L $::env(ECO_VT_SLACK)
raise_threshold L R $::env(ECO_VT_SLACK)
timing_summary "after recovery"

# The swaps are judged one cell at a time, so cells in series can spend
# more than the margin together; the layout is extracted again and any
# path below the margin is repaired once more. Setup repair also sizes up
# and speeds up launching flops, which shortens their scan links after
# these were checked, so the links are checked again here.
extract
timing_summary "recovery extracted"
set short_links [short_scan_links]
if {[llength $short_links] || [sta::max_slew_violation_count] > 0 || [worst_slack -max] < $setup_target
    || [worst_slack -min] < $hold_target} {
  global_route -start_incremental
  add_scan_hold_cells $short_links
  global_connect
  repair_design -slew_margin 20
  repair_to_targets
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1
  extract
  timing_summary "repaired after recovery"
}

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
