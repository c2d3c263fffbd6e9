# ----------------------------------------------------------------------
# dpd_estimator_flow.sdc
# Layout constraints covering both modes
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clock and port budgets (ps)
# ----------------------------------------------------------------------

# The layout is timed at the functional period. Shift paths then meet
# setup with margin, and hold does not depend on the period. The 1 GHz
# grade's constraints set their own period and then source this file.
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

# scan_en has no case analysis here. Held at either value it would hide
# the shift paths, or the registers behind the clock gates, from hold
# repair.

# The flow reads a copy of this file from its results folder, and then
# finds the shared file beside the flow configuration.
set shared_constraints [file join [file dirname [info script]] dpd_estimator_ports.tcl]
if {![file exists $shared_constraints] && [info exists ::env(DESIGN_DIR)]} {
    set shared_constraints [file join $::env(DESIGN_DIR) .. constraints dpd_estimator_ports.tcl]
}
source $shared_constraints

# ----------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------

# Sign-off read a 44 um net behind an INVx1, left by setup repair, at
# 349 ps against the cells' 320 ps limit, where the routed repair saw it
# under the limit. The layout holds every slew to 250 ps.
set_max_transition 250 [current_design]

# ----------------------------------------------------------------------
# REVISION tie cells
# ----------------------------------------------------------------------

# Each REVISION bit keeps the tie cell and net that synthesis gives it,
# so that a metal-only change can move the bit's net to the spare tie
# beside it. Left free, the layout's tie repair would give the load a new
# tie under another name.
set_dont_touch [get_cells -quiet {u_ingest.u_revision.*}]
set_dont_touch [get_nets -quiet {u_ingest.revision_value*}]
