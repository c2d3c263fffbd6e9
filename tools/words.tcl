# ----------------------------------------------------------------------
# words.tcl
# Word-level reference with the netlist's flip-flop names
# ----------------------------------------------------------------------

# Words: RTL file list, SDC file, output folder
lassign $argv rtl_list sdc_file out_dir
file mkdir $out_dir

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

foreach library $::env(SYNTH_LIBERTY) {
    read_liberty $library
}

# The cell choices of synth.tcl, so that registers map alike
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

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n
set_tie_cells -per_port -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

set list_file [open $rtl_list]
set rtl_files [split [string trim [read $list_file]] "\n"]
close $list_file
set define_options {}
foreach define $::env(SYNTH_DEFINES) {
    lappend define_options -define $define
}
read_rtl -top dpd_estimator -undefined fixed {*}$define_options {*}$rtl_files

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------
# Reference and netlist
# ----------------------------------------------------------------------

# No clock gating here: the word-level file is written only without it
# (FLOW-057). Its flip-flops carry the names of this netlist, which a
# paired equivalence job needs in the reference.
synthesize -words $out_dir/words.v -stages $out_dir/stages

write_netlist $out_dir/dpd_estimator.v
