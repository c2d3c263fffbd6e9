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
dpd_estimator-eco1,bench_lanes,2
dpd_estimator-eco1,bench_pass_cycles,344099
dpd_estimator-eco1,bench_update_cycles,448
dpd_estimator-eco1,cell_area_um2,8037.39
dpd_estimator-eco1,core_area_um2,38064.7
dpd_estimator-eco1,die_area_um2,38929.6
dpd_estimator-eco1,excepted_endpoints,0
dpd_estimator-eco1,exceptions,2
dpd_estimator-eco1,hold_slack_ns,0.007765
dpd_estimator-eco1,period_ns,1.25
dpd_estimator-eco1,power_mw,49.6528
dpd_estimator-eco1,setup_slack_ns,0.05953
dpd_estimator-eco1,synth_cells,50133
dpd_estimator-eco1,timed_endpoints,31910
dpd_estimator-eco1,update_lane_cycles,896
dpd_estimator-eco1,wire_length_um,464380
