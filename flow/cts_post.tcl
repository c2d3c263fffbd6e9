# ----------------------------------------------------------------------
# cts_post.tcl
# SRAM clock gates on the register tree, then timing repair
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Leaves of the register tree
# ----------------------------------------------------------------------

# A leaf is a net that drives register clock pins from a tree buffer, with
# no clock gate and an even number of inverters between it and the port.
proc ungated_leaf {net} {
  set inversions 0
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [expr {$inversions % 2 == 0}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    } else {
      return 0
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks && [ungated_leaf $net]} {
    lappend leaves [list $net {*}[[$driver getInst] getLocation]]
  }
}
if {![llength $leaves]} {
  utl::error FLW 962 "No ungated leaf of the register clock tree found"
}

# ----------------------------------------------------------------------
# SRAM clock gates beside the nearest leaf
# ----------------------------------------------------------------------

# Each SRAM clock gate is fed from the same net as the leaf buffer nearest
# its macro's clock pin, so that the gate takes the place of a leaf
# buffer, and is placed at the pin. Hung on a leaf, the gate's delay
# would clock the macro late against the registers.
foreach entry $::sram_clock_gates {
  lassign $entry gate iterm old_net
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance -1
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  [$gate findITerm CLK] connect $feed
  $gate setLocation $x [expr {$y - 2 * [[$gate getMaster] getHeight]}]
  $gate setPlacementStatus PLACED
  utl::info FLW 963 [format "%-24s beside %-22s %6.1f um from the leaf buffer" [[$iterm getInst] getName] \
    [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
global_connect
detailed_placement

# ----------------------------------------------------------------------
# Constraints again, now against the built tree
# ----------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers, which
# the constraints read from the tree once clock_tree_built is set.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
