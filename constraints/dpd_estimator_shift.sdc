# ----------------------------------------------------------------------
# dpd_estimator_shift.sdc
# Scan shift mode at 100 MHz
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clock and port budgets (ps)
# ----------------------------------------------------------------------

set clock_period      10000
set capture_delay     [expr {$clock_period * 0.5}]
set coefficient_delay [expr {$clock_period * 0.5}]
set reset_delay       [expr {$clock_period * 0.5}]
set scan_delay        [expr {$clock_period * 0.5}]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Every chain shifts in this mode: the scan multiplexers select the
# scan inputs and the clock gates are held open by their test enables.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] dpd_estimator_ports.tcl]
