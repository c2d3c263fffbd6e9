# ----------------------------------------------------------------------
# dpd_estimator_1000_flow.sdc
# Layout constraints of the 1 GHz grade
# ----------------------------------------------------------------------

set clock_period 1000

# The flow reads a copy of this file from its results folder, and then
# finds the shared file beside the flow configuration.
set flow_constraints [file join [file dirname [info script]] dpd_estimator_flow.sdc]
if {![file exists $flow_constraints] && [info exists ::env(DESIGN_DIR)]} {
    set flow_constraints [file join $::env(DESIGN_DIR) .. constraints dpd_estimator_flow.sdc]
}
source $flow_constraints
