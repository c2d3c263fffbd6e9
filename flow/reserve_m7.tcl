# ----------------------------------------------------------------------
# reserve_m7.tcl
# Routing blockages on the M7 tracks kept for the top
# ----------------------------------------------------------------------

# One blockage of wire width on every third M7 track over the whole die.
# The router keeps its spacing to them, so nothing of the block comes
# within a wire's spacing of a kept track.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set layer  [[[ord::get_db] getTech] findLayer M7]
set half   [expr {[$layer getWidth] / 2}]
set pitch  [expr {round($::env(RESERVED_M7_PITCH) * $dbu)}]
set offset [expr {round($::env(RESERVED_M7_OFFSET) * $dbu)}]

set count 0
for {set x $offset} {$x + $half <= [$die xMax]} {incr x $pitch} {
  if {$x - $half < [$die xMin]} {
    continue
  }
  odb::dbObstruction_create $block $layer [expr {$x - $half}] [$die yMin] \
    [expr {$x + $half}] [$die yMax]
  incr count
}
utl::info FLW 941 "$count M7 tracks kept free, [format %.3f [expr {$pitch / double($dbu)}]] um apart"
