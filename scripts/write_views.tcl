# ----------------------------------------------------------------------
# write_views.tcl
# Timing models and constraints of the block
# ----------------------------------------------------------------------

# One session for each corner. With several corners loaded, every
# model would take the slow clock-to-output.
set view      $::env(VIEW)
set views_dir $::env(VIEWS_DIR)

foreach library $::env(VIEW_LIBERTY) {
    read_liberty $library
}
read_db   $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)

set ::clock_tree_built 1

if {$view in {func shift}} {

    # Constraints of one mode; the abstract comes from the layout flow,
    # which cuts the kept M7 tracks open in it
    read_sdc $::env(VIEW_SDC)
    write_sdc -no_timestamp $views_dir/dpd_estimator_$view.sdc

} else {

    # Timing model of one corner. The constraints then leave out the
    # clock port's driver, which the model would add to every arc.
    set ::timing_view 1
    read_sdc $::env(VIEW_SDC)
    set model $views_dir/dpd_estimator_$view.lib
    write_timing_model -library_name dpd_estimator_$view $model

    # The generator's minimum period of clk keeps clock path pessimism
    # that the timer removes: on release 1.9 it read 1,003.7 ps at SS
    # against the timer's least period of 965.0 ps, set by lane paths
    # below the engine gate and the lane gates. The model takes the
    # timer's least period of register-to-register paths instead.
    set least [sta::time_sta_ui [sta::find_clk_min_period [get_clocks clk] 0]]
    set file [open $model]
    set text [read $file]
    close $file
    set pattern {(timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\(")[0-9.]+("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")[0-9.]+}
    set found [regsub $pattern $text "\\1[format %.5f $least]\\2[format %.5f $least]" text]
    if {$found != 1} {
        puts stderr "write_views.tcl: no minimum period of clk in $model"
        exit 1
    }
    set file [open $model w]
    puts -nonewline $file $text
    close $file
    puts [format "write_views.tcl: minimum period of clk %.2f ps" $least]
}
