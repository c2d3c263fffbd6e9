# ----------------------------------------------------------------------
# engine_gate_site.tcl
# Engine clock gate at the centre of the engine
# ----------------------------------------------------------------------

# The engine gate is the first cell of the engine's branch, on the net of
# the clock port. It is placed at the centre of the registers behind it,
# and behind the gates below it, whatever the placer chose, so that the
# branch is built from one site on every placement. Its enable register
# and reset copy go beside it, since the gate is clocked some 350 ps
# before the registers. The tree builder builds the rest.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set engine_gate [$block findInst u_engine_gate.u_icg]
if {$engine_gate eq "NULL"} {
  return
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------
# Registers of the engine
# ----------------------------------------------------------------------

set pending [list [[$engine_gate findITerm GCLK] getNet]]
set sum_x   0.0
set sum_y   0.0
set sinks   0
while {[llength $pending]} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $engine_gate || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend pending $gated
      }
      continue
    }
    lassign [iterm_point $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
}
if {!$sinks} {
  utl::error FLW 970 "No register behind the engine clock gate"
}

# ----------------------------------------------------------------------
# Gate site
# ----------------------------------------------------------------------

set row_origin {}
foreach row [$block getRows] {
  set row_y [lindex [$row getOrigin] 1]
  if {$row_origin eq {} || $row_y < $row_origin} {
    set row_origin $row_y
    set row_height [[$row getSite] getHeight]
  }
}

set x [expr {round($sum_x / $sinks)}]
set y [expr {$row_origin + round(($sum_y / $sinks - $row_origin) / $row_height) * $row_height}]
$engine_gate setLocation [expr {$x - [[$engine_gate getMaster] getWidth] / 2}] $y
$engine_gate setPlacementStatus PLACED

# The gate's delay is on every engine path and the builder pads the free
# branch to match it, so the gate takes the SRAM gates' faster flavour
set name [regsub {_[A-Z]+$} [[$engine_gate getMaster] getName] "_$::env(SRAM_CLOCK_GATE_VT)"]
set twin [[ord::get_db] findMaster $name]
if {$twin eq "NULL"} {
  utl::error FLW 974 "No master $name for the engine clock gate"
}
$engine_gate swapMaster $twin

set neighbour_y $y
foreach name {u_sequencer.engine_enable engine_reset} {
  set register [lindex [get_cells -quiet "$name\$*"] 0]
  if {$register eq ""} {
    utl::error FLW 972 "No register $name beside the engine clock gate"
  }
  set register [$block findInst [get_full_name $register]]
  set neighbour_y [expr {$neighbour_y + $row_height}]
  $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $neighbour_y
  $register setPlacementStatus PLACED
}
utl::info FLW 973 [format "Engine clock gate at (%.1f, %.1f) um, the centre of %d registers" \
  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $sinks]
