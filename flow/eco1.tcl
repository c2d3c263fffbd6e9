# ----------------------------------------------------------------------
# eco1.tcl
# Release 1.1 functional ECO on the routed 1.0 layout
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_eco1_start.odb 5_3_eco1_start.sdc

set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Slack of 1.0
# ----------------------------------------------------------------------

# The changed registers' paths are read on the 1.0 parasitics before any
# edit, for the run record.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}

proc endpoint_slack {label pins} {
  foreach delay {max min} {
    set worst 1e9
    foreach pin $pins {
      set slack [get_property $pin slack_$delay]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
    utl::info FLW 981 [format "%-34s %s slack %8.1f ps over %d pins" $label $delay $worst [llength $pins]]
  }
}

proc timing_summary {label} {
  utl::info FLW 982 [format "%-34s setup WNS %8.1f ps, hold WNS %8.1f ps" $label \
    [worst_slack -max] [worst_slack -min]]
}

timing_summary "1.0 layout"
endpoint_slack "1.0 response data" [get_pins u_ingest.response_value*/D]
endpoint_slack "1.0 status" [get_pins u_ingest.status*/D]
report_checks -path_delay max -to [get_pins u_ingest.response_value*/D] -format full_clock_expanded

# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

# The patch file is generated from the synthesized 1.1 netlist. It calls
# the procedures below: nets and cells are created, and the changed
# registers' pins move to the new logic.
set new_cells     {}
set new_registers {}
set touched_nets  {}
set removed       0

proc find_net {ref} {
  if {[regexp {^new:(.+)$} $ref -> name] || [regexp {^old:(.+)$} $ref -> name]} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 983 "Patch names net $name, which the layout lacks"
    }
    if {[string match old:* $ref]} {
      lappend ::touched_nets $net
    }
    return $net
  }
  utl::error FLW 984 "Unknown net reference $ref"
}

# The database keeps the brackets of flattened names escaped, as the
# 1.0 registers show, and the patch gives them plain.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc make_cell {name master_name pins} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 985 "No master $master_name for $name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin ref} $pins {
    if {$ref eq "clock"} {
      continue
    }
    [$inst findITerm $pin] connect [find_net $ref]
  }
  lappend ::new_cells $inst
  return $inst
}

proc eco_cell {name master_name pins} {
  make_cell $name $master_name $pins
}

# A new register becomes the RVT scan flop of its drive, as the 1.0 flow
# swaps every register.
proc eco_register {name master_name pins} {
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive]} {
    utl::error FLW 986 "Register $name is a $master_name, which has no scan twin"
  }
  set inst [make_cell [db_name $name] SDFH${drive}_ASAP7_75t_R $pins]
  lappend ::new_registers $inst
}

proc eco_rewire {name pin ref} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 987 "Patch names register $name, which the layout lacks"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend ::touched_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect [find_net $ref]
}

proc eco_remove {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 979 "Patch removes $name, which the layout lacks"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend ::touched_nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  incr ::removed
}

remove_fillers

# Every 1.0 cell's place, to prove afterwards that none has moved
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

global_route -start_incremental
source $::env(ECO_PATCH)
utl::info FLW 988 "Patch: [llength $new_cells] cells, [llength $new_registers] registers, $removed removed"

# ----------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each new cell goes to the mean place of the cells that read it, found
# by repeated passes from the 1.0 cells inward. A cell that nothing placed
# reads yet takes the mean place of its drivers.
set places [dict create]
for {set pass 0} {$pass < 12} {incr pass} {
  foreach inst $new_cells {
    set readers {}
    set drivers {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[dict exists $places [$peer getName]]} {
          set xy [dict get $places [$peer getName]]
        } elseif {[dict exists $start_places [$peer getName]]} {
          set xy [centre $peer]
        } else {
          continue
        }
        if {[$iterm isOutputSignal] && [$other isInputSignal]} {
          lappend readers $xy
        } elseif {[$iterm isInputSignal] && [$other isOutputSignal]} {
          lappend drivers $xy
        }
      }
    }
    set points [expr {[llength $readers] ? $readers : $drivers}]
    if {[llength $points]} {
      set x 0
      set y 0
      foreach xy $points {
        set x [expr {$x + [lindex $xy 0]}]
        set y [expr {$y + [lindex $xy 1]}]
      }
      dict set places [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $places [$inst getName]]} {
    utl::error FLW 989 "No place found for [$inst getName]"
  }
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# A 1.0 net that the patch loads with several new pins, or with one far
# from its driver, feeds them through a new buffer beside the driver, so
# its own load grows by one pin and a short wire. The reset register's
# output, for one, would otherwise take 16 more loads and slow the 1.0
# paths that it starts.
set tap_master [$db findMaster $::env(ECO_TAP_CELL)]
set taps 0
foreach net [lsort -unique $touched_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [centre [$driver getInst]] driver_x driver_y
  set loads {}
  set farthest 0
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $new_cells [$iterm getInst]] >= 0 && [$iterm isInputSignal]} {
      lappend loads $iterm
      lassign [centre [$iterm getInst]] x y
      set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
  }
  if {[llength $loads] == 0 || ([llength $loads] < $::env(ECO_TAP_LOADS)
                                 && $farthest < $::env(ECO_TAP_DISTANCE) * 1000)} {
    continue
  }
  set name "eco1_tap_$taps"
  set tap_net [odb::dbNet_create $block "${name}_out"]
  set tap [odb::dbInst_create $block $tap_master $name]
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tap_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tap_net
  }
  $tap setLocation $driver_x $driver_y
  $tap setPlacementStatus PLACED
  lappend new_cells $tap
  incr taps
  utl::info FLW 980 [format "%-12s %2d new loads up to %5.1f um away, behind %s" [$net getName] \
    [llength $loads] [expr {$farthest / 1000.0}] $name]
}
global_connect

# The 1.0 cells are locked while the new ones are legalized into free
# sites, and get their status back after it.
proc legalize_new_cells {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_places [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_places $name]} {
      $inst setPlacementStatus [lindex [dict get $::start_places $name] 3]
    }
  }
}

legalize_new_cells

# ----------------------------------------------------------------------
# Clock of the new registers
# ----------------------------------------------------------------------

# A leaf of the register tree is a net that clocks scan flops and is
# driven through buffers alone from the clock port; each new register
# joins the leaf whose buffer is nearest. A trunk net is never loaded, as
# that would move the arrival of every register below it.
proc from_clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc clocks_flops {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![clocks_flops $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] && [from_clock_port $net]} {
    lappend leaves [list $net {*}[centre [$driver getInst]]]
  }
}
if {![llength $leaves]} {
  utl::error FLW 990 "No leaf of the register clock tree found"
}

foreach inst $new_registers {
  lassign [centre $inst] x y
  set best {}
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$inst findITerm CLK] connect $best
  lappend touched_nets $best
  utl::info FLW 991 "[$inst getName] clocked from [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# Chains 0 to 5 hold 455 flops and 6 to 15 hold 454, so each new register
# goes to the end of a different one of chains 6 to 15, between the
# chain's output buffer and its scan_out port, which then gets a new
# buffer beside the register. The long link is on the scan-only net of the
# old output buffer, and no functional net of 1.0 gains a load. Each of
# these chains then ends with the other polarity at scan_out. SE comes
# from the scan enable net of the nearest flop.
proc nearest_flop {x y} {
  set best {}
  set best_distance 1e12
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_places [$inst getName]] || ![regexp {^SDF} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [centre $inst] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set pairs {}
foreach inst $new_registers {
  lassign [centre $inst] x y
  for {set chain $::env(ECO_SCAN_FIRST_CHAIN)} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
    set buffer [[[$port getNet] getFirstOutput] getInst]
    lassign [centre $buffer] buffer_x buffer_y
    lappend pairs [list [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}] $inst $chain]
  }
}

set out_master [$db findMaster $::env(ECO_TAP_CELL)]
set taken_chains {}
set joined {}
set hold_pins {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance inst chain
  if {[lsearch -exact $taken_chains $chain] >= 0 || [lsearch -exact $joined $inst] >= 0} {
    continue
  }
  lappend taken_chains $chain
  lappend joined $inst

  set port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
  set link [$port getNet]
  $port disconnect
  [$inst findITerm SI] connect $link

  set out_net [odb::dbNet_create $block "eco1_scan_out_$chain"]
  set buffer [odb::dbInst_create $block $out_master "eco1_scan_out_buffer_$chain"]
  [$buffer findITerm A] connect [[$inst findITerm QN] getNet]
  [$buffer findITerm Y] connect $out_net
  $port connect $out_net
  lassign [centre $inst] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer

  set neighbour [nearest_flop $x $y]
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  lappend touched_nets $link [[$neighbour findITerm SE] getNet]
  lappend hold_pins [$inst findITerm SI] [$inst findITerm D]
  utl::info FLW 993 "[$inst getName] ends chain $chain, [format %.1f [expr {$distance / 1000.0}]] um from its old output buffer"
}
if {[llength $joined] != [llength $new_registers]} {
  utl::error FLW 998 "[llength $new_registers] new registers, but only [llength $joined] chains to take them"
}
legalize_new_cells

global_connect

# ----------------------------------------------------------------------
# Hold on the new scan links and registers
# ----------------------------------------------------------------------

# A pin whose hold slack is under the flow's margin gets a delay cell on
# a net of its own, so no 1.0 cell is sized or moved. The new nets are
# timed by placement estimates until they are routed.
proc sta_pin {iterm} {
  get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"
}

set delay_master [$db findMaster $::env(ECO_HOLD_CELL)]
set delay_cells 0
for {set round 0} {$round < 4} {incr round} {
  set short {}
  foreach iterm $hold_pins {
    set slack [get_property [sta_pin $iterm] slack_min]
    if {$slack ne "INF" && $slack < $::env(ECO_HOLD_MARGIN)} {
      lappend short $iterm
    }
  }
  if {![llength $short]} {
    break
  }
  foreach iterm $short {
    set feed [$iterm getNet]
    set name "eco1_hold_$delay_cells"
    set net [odb::dbNet_create $block "${name}_out"]
    set cell [odb::dbInst_create $block $delay_master $name]
    [$cell findITerm A] connect $feed
    [$cell findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    lassign [centre [$iterm getInst]] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend new_cells $cell
    lappend touched_nets $feed
    incr delay_cells
  }
  global_connect
  legalize_new_cells
}
utl::info FLW 997 "$delay_cells delay cells for hold"
endpoint_slack "1.1 pins of the ECO, placed" [lmap iterm $hold_pins {sta_pin $iterm}]

# ----------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------

# The old nets that gained or lost a pin lose their wires and are routed
# again with the new ones; every other wire stays.
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 994 "[llength $touched_nets] 1.0 nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco1_drc.rpt -verbose 1

# ----------------------------------------------------------------------
# Checks and slack after the ECO
# ----------------------------------------------------------------------

set moved {}
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend moved "$name removed"
  } elseif {[lrange $place 0 2] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved "$name moved"
  }
}
if {[llength $moved] > $removed} {
  utl::error FLW 995 "[llength $moved] 1.0 cells moved or removed, such as [lindex $moved 0]"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_eco1.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_eco1.spef
}
timing_summary "1.1 layout, extracted"
endpoint_slack "1.1 response data" [get_pins u_ingest.response_value*/D]
endpoint_slack "1.1 status" [get_pins u_ingest.status*/D]
endpoint_slack "1.1 pins of the ECO" [lmap iterm $hold_pins {sta_pin $iterm}]
foreach iterm $hold_pins {
  set pin [sta_pin $iterm]
  utl::info FLW 999 [format "%-52s setup %8.1f ps, hold %8.1f ps" [get_full_name $pin] \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}
report_checks -path_delay max -group_path_count 3
report_checks -path_delay min -group_path_count 3
foreach inst $new_registers {
  report_checks -path_delay max -to [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
  report_checks -path_delay min -to [get_pins -of_objects [get_cells [$inst getName]] -filter "name == SI"]
}

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
