# ----------------------------------------------------------------------
# ci_place_report.tcl
# Placed design views and checks for CI
# ----------------------------------------------------------------------

foreach library $::env(CI_LIBERTY) {
    read_liberty $library
}
read_db $::env(PLACE_ODB)

set out_dir $::env(CI_OUT)
write_def     $out_dir/place.def
write_verilog $out_dir/place.v

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

read_sdc $::env(FLOW_SDC)

puts "== check_setup"
check_setup -verbose

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
puts "== core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getPlacementStatus]\
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# The checks report a failure and go on, so that every part is written.
puts "== check_placement"
if {[catch {check_placement -verbose} message]} {
    puts "check_placement failed: $message"
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

puts "== supplies"
set unconnected 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$pin getNet] eq "NULL"} {
            puts "unconnected [$inst getName]/[[$pin getMTerm] getName]"
            incr unconnected
        }
    }
}
puts "unconnected supply pins $unconnected"

foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName]} result]} {
        puts "power grid [$net getName] failed: $result"
    } else {
        puts "power grid [$net getName] $result"
    }
}
puts "== end"
