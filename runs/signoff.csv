name,figure,value
dpd_estimator,bench_lanes,2
dpd_estimator,bench_pass_cycles,344099
dpd_estimator,bench_update_cycles,448
dpd_estimator,cell_area_um2,8048.03
dpd_estimator,cell_power_mw,10.6396
dpd_estimator,core_area_um2,38064.7
dpd_estimator,die_area_um2,38929.6
dpd_estimator,excepted_endpoints,0
dpd_estimator,exceptions,2
dpd_estimator,hold_slack_ns,0.012333
dpd_estimator,net_power_mw,14.0735
dpd_estimator,period_ns,1.25
dpd_estimator,power_mw,29.0735
dpd_estimator,setup_slack_ns,0.022583
dpd_estimator,synth_cells,48495
dpd_estimator,timed_endpoints,32499
dpd_estimator,update_lane_cycles,896
dpd_estimator,wire_length_um,454189
dpd_estimator-idle,bench_lanes,2
dpd_estimator-idle,bench_pass_cycles,344099
dpd_estimator-idle,bench_update_cycles,448
dpd_estimator-idle,cell_area_um2,8048.03
dpd_estimator-idle,core_area_um2,38064.7
dpd_estimator-idle,die_area_um2,38929.6
dpd_estimator-idle,net_power_mw,3.01994
dpd_estimator-idle,power_mw,18.0199
dpd_estimator-idle,update_lane_cycles,896
