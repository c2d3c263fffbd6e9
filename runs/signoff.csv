name,figure,value
dpd_estimator,bench_lanes,2
dpd_estimator,bench_pass_cycles,344099
dpd_estimator,bench_update_cycles,448
dpd_estimator,cell_area_um2,8027.94
dpd_estimator,core_area_um2,38064.7
dpd_estimator,die_area_um2,38929.6
dpd_estimator,excepted_endpoints,0
dpd_estimator,exceptions,2
dpd_estimator,hold_slack_ns,0.00801
dpd_estimator,period_ns,1.25
dpd_estimator,power_mw,49.6415
dpd_estimator,setup_slack_ns,0.059533
dpd_estimator,synth_cells,50105
dpd_estimator,timed_endpoints,31866
dpd_estimator,update_lane_cycles,896
dpd_estimator,wire_length_um,461721
