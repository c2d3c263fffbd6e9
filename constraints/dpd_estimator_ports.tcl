# ----------------------------------------------------------------------
# dpd_estimator_ports.tcl
# Clock, port budgets and derates of every mode
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------

# The layout's routed repair reads the hold uncertainty back from
# hold_uncertainty (ps).
set hold_uncertainty 8

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# The flow sources this file again once the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# ----------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------

set port_driver BUFx4_ASAP7_75t_R
set port_load   10

set_driving_cell -lib_cell $port_driver -pin Y [all_inputs -no_clocks]
set_load         $port_load                    [all_outputs]

# The timing views are written without the clock driver, because the
# timing model would add its delay to every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell $port_driver -pin Y [get_ports clk]
}

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West edge, capture input
set capture_inputs  [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid}]
set capture_outputs [get_ports s_axis_tready]
set_input_delay  {*}$outside -max $capture_delay     $capture_inputs
set_input_delay  {*}$outside -min 0                  $capture_inputs
set_output_delay {*}$outside -max $capture_delay     $capture_outputs
set_output_delay {*}$outside -min 0                  $capture_outputs

# East edge, coefficient output
set coefficient_inputs  [get_ports m_axis_tready]
set coefficient_outputs [get_ports {m_axis_tdata[*] m_axis_tdest[*] m_axis_tuser m_axis_tlast m_axis_tvalid}]
set_input_delay  {*}$outside -max $coefficient_delay $coefficient_inputs
set_input_delay  {*}$outside -min 0                  $coefficient_inputs
set_output_delay {*}$outside -max $coefficient_delay $coefficient_outputs
set_output_delay {*}$outside -min 0                  $coefficient_outputs

# South edge, reset
set_input_delay  {*}$outside -max $reset_delay       [get_ports rst_n]
set_input_delay  {*}$outside -min 0                  [get_ports rst_n]

# South edge, scan
set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max $scan_delay        $scan_inputs
set_input_delay  {*}$outside -min 0                  $scan_inputs
set_output_delay {*}$outside -max $scan_delay        $scan_outputs
set_output_delay {*}$outside -min 0                  $scan_outputs

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their delays carry a
# wider derate at the slow and fast corners.
set sram_cells [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
