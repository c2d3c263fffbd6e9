# ----------------------------------------------------------------------
# dpd_estimator_func.sdc
# Functional mode at 900 MHz (1.110 ns)
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clock and port budgets (ps)
# ----------------------------------------------------------------------

# The 1 GHz grade's constraints set their own period and then source
# this file.
if {![info exists clock_period]} {
    set clock_period  1110
}
set capture_delay      500
set coefficient_delay  625
set reset_delay        600
set scan_delay        [expr {$clock_period * 0.5}]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Scan is off in functional mode: the scan multiplexers and the clock
# gates' test enables are timed in their functional state.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] dpd_estimator_ports.tcl]
