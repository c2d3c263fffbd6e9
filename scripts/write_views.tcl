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
    write_timing_model -library_name dpd_estimator_$view $views_dir/dpd_estimator_$view.lib
}
