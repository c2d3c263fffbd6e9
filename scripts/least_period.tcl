# ----------------------------------------------------------------------
# least_period.tcl
# Least clock period of a routed layout at one corner
# ----------------------------------------------------------------------

# Register-to-register paths only, timed as the timing views are: the
# tree propagated, derates, uncertainty and common-path pessimism
# removal from the functional constraints, and no clock port driver.
foreach library $::env(LEAST_LIBERTY) {
    read_liberty $library
}
read_db   $::env(LEAST_ODB)
read_spef $::env(LEAST_SPEF)

set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(LEAST_SDC)

set least [sta::time_sta_ui [sta::find_clk_min_period [get_clocks clk] 0]]
if {![string is double -strict $least] || $least <= 0} {
    puts stderr "least_period.tcl: no register-to-register path of clk"
    exit 1
}
puts [format "least period %s %.2f" $::env(LEAST_CORNER) $least]
