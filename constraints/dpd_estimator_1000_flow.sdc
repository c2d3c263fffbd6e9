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

# ----------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------

# The engine clock gate sits at the top of the tree, clocked some 350 ps
# before the registers, and scan_en is its test enable. scan_en is held
# at 0 in the functional mode and moves only in shift mode, whose
# constraints time it at the 10 ns shift period. Here it keeps the hold
# bound that the shift paths need, and its setup counts from the mean
# clock arrival with no outside delay, as the shift mode leaves it 5 ns.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
