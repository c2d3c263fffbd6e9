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

# Every chain shifts in this mode, so the scan flops' enables are held
# at 1. The case analysis is set on those pins, not on the scan_en port:
# held at 1 on a clock gate's test enable, it leaves the gate's state
# table without a clock sense, the timer stops the clock at the gate, and
# the shift hold of every register behind the gates goes untimed. The
# gates' test enables are timed as data from scan_en instead.
set scan_flops [get_cells * -filter "ref_name =~ SDFH*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

source [file join [file dirname [info script]] dpd_estimator_ports.tcl]
