# ----------------------------------------------------------------------
# cts_post.tcl
# SRAM clock gates on the register tree, then timing repair
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Leaves of the register tree
# ----------------------------------------------------------------------

# A leaf is a net that drives register clock pins from a tree buffer, with
# an even number of inverters between it and the port and no clock gate
# but the engine's. Its branch is engine below that gate, else free.
proc leaf_branch {net} {
  set inversions 0
  set branch free
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [expr {$inversions % 2 == 0 ? $branch : ""}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    } elseif {[$inst getName] eq "u_engine_gate.u_icg"} {
      set branch engine
      set net [[$inst findITerm CLK] getNet]
      continue
    } else {
      return ""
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
  if {!$sinks} {
    continue
  }
  set branch [leaf_branch $net]
  if {$branch ne ""} {
    lappend leaves [list $net {*}[[$driver getInst] getLocation] $branch]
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
# would clock the macro late against the registers. No two gates share a
# feed: four capture bank gates on one feed slowed it by 90 ps at SS, and
# every register behind it. The P and regressor gates take leaves of the
# engine branch, where there is one, and the others leaves of the free
# clock.
set used_feeds {}
foreach entry $::sram_clock_gates {
  lassign $entry gate iterm old_net gate_branch
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance -1
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y leaf_branch
    if {$leaf_branch ne $gate_branch} {
      continue
    }
    set feed_net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    if {[lsearch -exact $used_feeds [$feed_net getName]] >= 0} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 967 "No free leaf feed left for the clock gate of [[$iterm getInst] getName]"
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  lappend used_feeds [$feed getName]
  [$gate findITerm CLK] connect $feed
  $gate setLocation $x [expr {$y - 2 * [[$gate getMaster] getHeight]}]
  $gate setPlacementStatus PLACED
  utl::info FLW 963 [format "%-24s beside %-22s %6.1f um from the leaf buffer, %s branch" [[$iterm getInst] getName] \
    [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}] $gate_branch]
}

# The RVT gate drove its macro's 25 fF clock pin at up to 65 ps of
# transition at SS. The twin of the gate in SRAM_CLOCK_GATE_VT, with the
# same footprint, drives it faster, and the offsets below are set with it.
foreach entry $::sram_clock_gates {
  set gate [lindex $entry 0]
  set name [regsub {_[A-Z]+$} [[$gate getMaster] getName] "_$::env(SRAM_CLOCK_GATE_VT)"]
  set twin [[ord::get_db] findMaster $name]
  if {$twin eq "NULL"} {
    utl::error FLW 969 "No master $name for the SRAM clock gate [$gate getName]"
  }
  $gate swapMaster $twin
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

# ----------------------------------------------------------------------
# SRAM clock offsets
# ----------------------------------------------------------------------

# Few registers lie near the capture banks, so their gates can be 40 to
# 60 um from the nearest free leaf feed, and the wire made those macros
# 66 to 81 ps late at SS against the 800 MHz target of 62.5 ps. A gate whose macro
# is clocked more than SRAM_CLOCK_OFFSET (ps) after the register mean at
# the slow corner moves one level up the tree, as long as that brings the
# macro nearer the mean.
proc pin_of {inst pin} {
  return [get_pins -quiet "[string map {\[ \\[ \] \\]} [$inst getName]]/$pin"]
}

# The spare flops, with CLK tied low, have no arrival (-INF)
set arrivals {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend arrivals [get_property [pin_of $inst CLK] arrival_max_rise]
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

proc sram_offset {macro_pin mean} {
  estimate_parasitics -placement
  expr {[get_property $macro_pin arrival_max_rise] - $mean}
}

foreach entry $::sram_clock_gates {
  lassign $entry gate iterm old_net gate_branch
  set macro_pin [pin_of [$iterm getInst] [[$iterm getMTerm] getName]]
  set clock_pin [$gate findITerm CLK]
  set offset [sram_offset $macro_pin $register_mean]
  set levels 0
  while {$offset > $::env(SRAM_CLOCK_OFFSET)} {
    set feed   [$clock_pin getNet]
    set driver [[$feed getFirstOutput] getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    $clock_pin disconnect
    $clock_pin connect [[$driver findITerm A] getNet]
    set raised [sram_offset $macro_pin $register_mean]
    if {abs($raised) >= abs($offset)} {
      $clock_pin disconnect
      $clock_pin connect $feed
      set offset [sram_offset $macro_pin $register_mean]
      break
    }
    set offset $raised
    incr levels
  }
  utl::info FLW 968 [format "%-24s clocked %+6.1f ps from the register mean, %d levels up" \
    [[$iterm getInst] getName] $offset $levels]
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
