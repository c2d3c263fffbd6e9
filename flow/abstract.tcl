# ----------------------------------------------------------------------
# abstract.tcl
# Block LEF with the kept M7 tracks left open
# ----------------------------------------------------------------------

# The abstract blocks every layer that the block uses. On M7 the single
# obstruction is then cut into strips that leave each kept track open by a
# wire's spacing on both sides, so the top can route there.

read_db $::env(RESULTS_DIR)/6_final.odb

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set layer  [[[ord::get_db] getTech] findLayer M7]
set keep   [expr {1.5 * [$layer getWidth]}]
set pitch  [expr {round($::env(RESERVED_M7_PITCH) * $dbu)}]
set offset [expr {round($::env(RESERVED_M7_OFFSET) * $dbu)}]
set lef    $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

write_abstract_lef -bloat_occupied_layers $lef.full

proc microns {value} {
  upvar dbu dbu
  format %.3f [expr {$value / double($dbu)}]
}

set strips {}
set x0 [$die xMin]
for {set track $offset} {$track < [$die xMax]} {incr track $pitch} {
  set x1 [expr {$track - $keep}]
  if {$x1 > $x0} {
    lappend strips "     RECT  [microns $x0] [microns [$die yMin]] [microns $x1] [microns [$die yMax]] ;"
  }
  set x0 [expr {$track + $keep}]
}
if {$x0 < [$die xMax]} {
  lappend strips "     RECT  [microns $x0] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]] ;"
}

set input  [open $lef.full r]
set output [open $lef w]
set in_obs 0
set on_m7  0
set replaced 0
while {[gets $input line] >= 0} {
  set words [string map {";" ""} [string trim $line]]
  if {[lindex $words 0] eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && [lindex $words 0] eq "END"} {
    set in_obs 0
  } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
    set on_m7 [expr {[lindex $words 1] eq "M7"}]
    if {$on_m7} {
      puts $output $line
      puts $output [join $strips "\n"]
      incr replaced
      continue
    }
  } elseif {$in_obs && $on_m7 && [lindex $words 0] eq "RECT"} {
    continue
  }
  puts $output $line
}
close $input
close $output
file delete $lef.full
if {$replaced != 1} {
  utl::error FLW 981 "Expected one M7 obstruction in the abstract, found $replaced"
}
utl::info FLW 982 "$lef: M7 obstruction cut into [llength $strips] strips around the kept tracks"
