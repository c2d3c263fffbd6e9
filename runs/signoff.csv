name,figure,value
dpd_estimator_900,bench_lanes,2
dpd_estimator_900,bench_pass_cycles,344099
dpd_estimator_900,bench_update_cycles,448
dpd_estimator_900,cell_area_um2,8299.81
dpd_estimator_900,core_area_um2,38064.7
dpd_estimator_900,die_area_um2,38929.6
dpd_estimator_900,excepted_endpoints,0
dpd_estimator_900,exceptions,2
dpd_estimator_900,hold_slack_ns,0.012552
dpd_estimator_900,net_power_mw,16.0133
dpd_estimator_900,period_ns,1.11
dpd_estimator_900,power_mw,31.0133
dpd_estimator_900,setup_slack_ns,0.048953
dpd_estimator_900,synth_cells,51248
dpd_estimator_900,timed_endpoints,32499
dpd_estimator_900,update_lane_cycles,896
dpd_estimator_900,wire_length_um,449868
dpd_estimator_900-idle,bench_lanes,2
dpd_estimator_900-idle,bench_pass_cycles,344099
dpd_estimator_900-idle,bench_update_cycles,448
dpd_estimator_900-idle,cell_area_um2,8299.81
dpd_estimator_900-idle,core_area_um2,38064.7
dpd_estimator_900-idle,die_area_um2,38929.6
dpd_estimator_900-idle,net_power_mw,3.31645
dpd_estimator_900-idle,power_mw,18.3165
dpd_estimator_900-idle,update_lane_cycles,896
