# ----------------------------------------------------------------------
# synth.tcl
# Synthesis of the estimator netlist
# ----------------------------------------------------------------------

# Words: RTL file list, SDC file, output folder
lassign $argv rtl_list sdc_file out_dir
file mkdir $out_dir

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# SS corner, RVT first for the units, then LVT, as synth.mk lists them.
# SLVT is left to repair in the layout. The macros come last because
# their Liberty is in ns.
foreach library $::env(SYNTH_LIBERTY) {
    read_liberty $library
}

# Flip-flops map to RVT DFFHQN, which the layout swaps for SDFH scan
# flops, since the other registers have no scan twin. Of the clock gates
# only ICGx1 is left for the gates that synthesis adds; the RTL
# instantiates its own. The smallest sizes are barred as they are in the
# layout.
set_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_*
    DFFLQ*
    DFFASRHQN*
    DHL*
    DLL*
    DFFHQN*_ASAP7_75t_L
    SDF*
    ICGx[2-9]*
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set_thread_count 4

# Registers keep their names and are neither joined nor dropped when
# constant, so the RTL check of sign-off can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# Each constant output, scan_out until the chains are stitched, gets a
# tie cell of its own. A shared tie net would join the port to every
# other constant load once the layout removes the port buffers.
set_tie_cells -per_port -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

set list_file [open $rtl_list]
set rtl_files [split [string trim [read $list_file]] "\n"]
close $list_file
# Defines of the design description, such as the wide-bank derivative's
set define_options {}
foreach define $::env(SYNTH_DEFINES) {
    lappend define_options -define $define
}
read_rtl -top dpd_estimator {*}$define_options {*}$rtl_files

read_sdc -read_dir /opt/signoff $sdc_file

# Registers that hold their value between loads get a clock gate on
# their load enable, where eight bits or more share it. Those already
# behind a gate of the RTL keep their multiplexers. The gates' test
# enables are tied low here and go to scan_en in the layout.
#
# Behind the engine clock gate every engine register counts as behind a
# gate of the RTL, and -not_behind_gates left 71 of 1.8's 227 gates, so
# that build names the registers behind the units' own gates instead.
set gate_rule [expr {[info exists ::env(SYNTH_GATE_RULE)] ? $::env(SYNTH_GATE_RULE) : ""}]
if {[lsearch -glob $::env(SYNTH_DEFINES) DPD_ENGINE_GATE*] >= 0 && $gate_rule ne "not_behind_gates"} {
    set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8 -except {
        g_lane*
        u_u_file
        u_k_file
        u_g_file
        u_basis.y_*
        u_basis.c_*
        u_basis.mag*
        u_basis.partial_*
        u_basis.product*
        u_basis.accumulate*
        u_basis.b1*
        u_basis.b3*
        u_basis.b5*
        u_basis.bc1*
        u_basis.bc3*
    }
} else {
    set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8 -not_behind_gates
}

# ----------------------------------------------------------------------
# Synthesis and results
# ----------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist                $out_dir/dpd_estimator.v
report_results             > $out_dir/results.txt
report_cell_usage -flat    > $out_dir/cells.txt
report_estimate            > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
