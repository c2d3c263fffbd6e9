# ----------------------------------------------------------------------
# macros.tcl
# SRAM placement found by master and hierarchy
# ----------------------------------------------------------------------

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set core_lx  [expr {[$core xMin] / double($dbu)}]
set core_ly  [expr {[$core yMin] / double($dbu)}]
set core_ux  [expr {[$core xMax] / double($dbu)}]
set core_uy  [expr {[$core yMax] / double($dbu)}]
set capture_channel $::env(CAPTURE_CHANNEL)
set p_channel       $::env(P_CHANNEL)

# ----------------------------------------------------------------------
# Find the memories
# ----------------------------------------------------------------------

proc find_instances {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# The bank number is the last number in the wrapper's name, so
# u_cap_bank2.u_ram and u_p_bank2.u_ram both give 2.
proc bank_number {inst} {
  set path [lrange [split [$inst getName] "./"] 0 end-1]
  if {![regexp {([0-9]+)[^0-9]*$} [join $path .] -> number]} {
    utl::error FLW 901 "No bank number in the name of [$inst getName]"
  }
  return $number
}

proc sort_banks {instances} {
  set keyed {}
  foreach inst $instances {
    lappend keyed [list [bank_number $inst] $inst]
  }
  return [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
}

# Four banks of each set in 256 x 128 macros, or two in 256 x 256 ones
set capture_banks {}
set p_banks       {}
foreach inst [find_instances $::env(BANK_MASTER)] {
  if {[regexp {cap} [$inst getName]]} {
    lappend capture_banks $inst
  } else {
    lappend p_banks $inst
  }
}
set capture_banks [sort_banks $capture_banks]
set p_banks       [sort_banks $p_banks]
set regressor     [find_instances fakeram7_64x256]
set coefficients  [find_instances fakeram7_128x64]

set bank_count [expr {$::env(BANK_MASTER) eq "fakeram7_256x256" ? 2 : 4}]
if {[llength $capture_banks] != $bank_count || [llength $p_banks] != $bank_count ||
    [llength $regressor] != 1 || [llength $coefficients] != 1} {
  utl::error FLW 902 "Expected $bank_count capture banks, $bank_count P banks, 1 regressor and\
    1 coefficient memory, found [llength $capture_banks], [llength $p_banks],\
    [llength $regressor] and [llength $coefficients]"
}

# ----------------------------------------------------------------------
# Bank row along the north edge
# ----------------------------------------------------------------------

# Each pair stands R180 beside MX, so both pin edges face the channel
# between them and the address pins come to the south end. Pairs meet
# back to back. Capture banks start at the west edge, P banks end at the
# east edge.
set master   [[lindex $capture_banks 0] getMaster]
set width    [expr {[$master getWidth] / double($dbu)}]
set height   [expr {[$master getHeight] / double($dbu)}]
set row_y    [expr {$core_uy - $height}]

# Pins must sit on M4 tracks, and an M5 track must cross them, for the
# router to reach them. After the first placement the macro moves by less
# than a track, in the directions given (1 or -1), away from the core edge
# and the macros already placed.
proc track_grid {layer_name axis} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid  [[ord::get_db_block] findTrackGrid $layer]
  set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]
}

proc onto_grid {value grid direction} {
  lassign $grid origin step
  set rest [expr {($value - $origin) % $step}]
  if {$rest == 0} {
    return 0
  }
  expr {$direction > 0 ? $step - $rest : -$rest}
}

proc place_bank {inst x y orientation toward_x toward_y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact

  set pin_box ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach pair [$iterm getGeometries] {
      lassign $pair layer rect
      if {[$layer getName] eq "M4"} {
        set pin_box $rect
        break
      }
    }
    if {$pin_box ne ""} {
      break
    }
  }
  set dx [onto_grid [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [track_grid M5 x] $toward_x]
  set dy [onto_grid [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] [track_grid M4 y] $toward_y]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] \
    -location [list [expr {$x + $dx / double($dbu)}] [expr {$y + $dy / double($dbu)}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc east_edge {inst} {
  expr {[[$inst getBBox] xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
proc west_edge {inst} {
  expr {[[$inst getBBox] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Banks that meet back to back keep a gap of 0.1 um, over the 0.072 um
# that M4 needs beside their full-size obstructions.
set back 0.1

set x $core_lx
set index 0
foreach inst $capture_banks {
  set orientation [expr {$index % 2 ? "MX" : "R180"}]
  place_bank $inst $x $row_y $orientation 1 -1
  set x [expr {[east_edge $inst] + ($index % 2 ? $back : $capture_channel)}]
  incr index
}
set capture_east [east_edge [lindex $capture_banks end]]

set x $core_ux
set index 0
foreach inst [lreverse $p_banks] {
  set orientation [expr {$index % 2 ? "R180" : "MX"}]
  place_bank $inst [expr {$x - $width}] $row_y $orientation -1 -1
  set x [expr {[west_edge $inst] - ($index % 2 ? $back : $p_channel)}]
  incr index
}
set p_west [west_edge [lindex $p_banks 0]]

if {$capture_east > $p_west} {
  utl::error FLW 903 "The bank row is [format %.2f [expr {$capture_east - $p_west}]] um wider than the core"
}

# ----------------------------------------------------------------------
# Regressor and coefficient memories on the south edge
# ----------------------------------------------------------------------

# The regressor stands at the middle of the south edge, between the basis
# generator under the capture banks and the lanes under the P banks, with
# its pins facing REGRESSOR_PINS (east or west).
set inst     [lindex $regressor 0]
set master   [$inst getMaster]
set width    [expr {[$master getWidth] / double($dbu)}]
set middle   [expr {($capture_east + $p_west) / 2.0}]
set x        [expr {round(($middle - $width / 2.0) * $dbu) / double($dbu)}]
if {[info exists ::env(REGRESSOR_X)]} {
  set x $::env(REGRESSOR_X)
}
if {$::env(REGRESSOR_PINS) eq "east"} {
  place_bank $inst $x $core_ly MY 1 1
} elseif {$::env(REGRESSOR_PINS) eq "west"} {
  # The box of the east-facing placement, so that the scan pins, which
  # are spread from the regressor's edges, stay where 1.4 and 1.5 have
  # them. An M5 track must still cross every pin.
  place_bank $inst $x $core_ly MY 1 1
  set box [$inst getBBox]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -orientation R0 -exact
  lassign [track_grid M5 x] origin step
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set first [expr {$origin + $step * int(ceil(([$pin xMin] - $origin) / double($step)))}]
    if {$first > [$pin xMax]} {
      utl::error FLW 907 "No M5 track crosses the regressor pin [[$iterm getMTerm] getName]"
    }
  }
  $inst setPlacementStatus FIRM
} else {
  utl::error FLW 906 "REGRESSOR_PINS is '$::env(REGRESSOR_PINS)', not east or west"
}

# The coefficient memory takes the south-east corner, pins facing west
set inst     [lindex $coefficients 0]
set master   [$inst getMaster]
set width    [expr {[$master getWidth] / double($dbu)}]
place_bank $inst [expr {$core_ux - $width}] $core_ly R0 -1 1

foreach inst [concat $capture_banks $p_banks $regressor $coefficients] {
  set box [$inst getBBox]
  utl::info FLW 904 [format "%-24s %-6s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
