name,figure,value
dpd_estimator_1000,bench_lanes,2
dpd_estimator_1000,bench_pass_cycles,344099
dpd_estimator_1000,bench_update_cycles,448
dpd_estimator_1000,cell_area_um2,8502.11
dpd_estimator_1000,cell_power_mw,13.7623
dpd_estimator_1000,core_area_um2,30373.5
dpd_estimator_1000,die_area_um2,31146.6
dpd_estimator_1000,excepted_endpoints,0
dpd_estimator_1000,exceptions,2
dpd_estimator_1000,hold_slack_ns,0.011965
dpd_estimator_1000,net_power_mw,16.0564
dpd_estimator_1000,period_ns,1
dpd_estimator_1000,power_mw,25.0564
dpd_estimator_1000,setup_slack_ns,0.035653
dpd_estimator_1000,synth_cells,53025
dpd_estimator_1000,timed_endpoints,33830
dpd_estimator_1000,update_lane_cycles,896
dpd_estimator_1000,wire_length_um,400904
dpd_estimator_1000-idle,bench_lanes,2
dpd_estimator_1000-idle,bench_pass_cycles,344099
dpd_estimator_1000-idle,bench_update_cycles,448
dpd_estimator_1000-idle,cell_area_um2,8502.11
dpd_estimator_1000-idle,cell_power_mw,0.922213
dpd_estimator_1000-idle,core_area_um2,30373.5
dpd_estimator_1000-idle,die_area_um2,31146.6
dpd_estimator_1000-idle,net_power_mw,1.69561
dpd_estimator_1000-idle,power_mw,10.6956
dpd_estimator_1000-idle,update_lane_cycles,896
dpd_estimator_compact,bench_lanes,2
dpd_estimator_compact,bench_pass_cycles,344099
dpd_estimator_compact,bench_update_cycles,448
dpd_estimator_compact,cell_area_um2,8712.59
dpd_estimator_compact,core_area_um2,30373.5
dpd_estimator_compact,die_area_um2,31146.6
dpd_estimator_compact,excepted_endpoints,0
dpd_estimator_compact,exceptions,2
dpd_estimator_compact,hold_slack_ns,0.019777
dpd_estimator_compact,net_power_mw,16.4808
dpd_estimator_compact,period_ns,1.11
dpd_estimator_compact,power_mw,31.4808
dpd_estimator_compact,setup_slack_ns,0.043241
dpd_estimator_compact,synth_cells,51248
dpd_estimator_compact,timed_endpoints,32499
dpd_estimator_compact,update_lane_cycles,896
dpd_estimator_compact,wire_length_um,474613
dpd_estimator_compact-eco2,bench_lanes,2
dpd_estimator_compact-eco2,bench_pass_cycles,344099
dpd_estimator_compact-eco2,bench_update_cycles,448
dpd_estimator_compact-eco2,cell_area_um2,8712.59
dpd_estimator_compact-eco2,core_area_um2,30373.5
dpd_estimator_compact-eco2,die_area_um2,31146.6
dpd_estimator_compact-eco2,excepted_endpoints,0
dpd_estimator_compact-eco2,exceptions,2
dpd_estimator_compact-eco2,hold_slack_ns,0.019777
dpd_estimator_compact-eco2,net_power_mw,16.4836
dpd_estimator_compact-eco2,period_ns,1.11
dpd_estimator_compact-eco2,power_mw,31.4836
dpd_estimator_compact-eco2,setup_slack_ns,0.040835
dpd_estimator_compact-eco2,synth_cells,50318
dpd_estimator_compact-eco2,timed_endpoints,32499
dpd_estimator_compact-eco2,update_lane_cycles,896
dpd_estimator_compact-eco2,wire_length_um,475199
dpd_estimator_compact-eco2-idle,bench_lanes,2
dpd_estimator_compact-eco2-idle,bench_pass_cycles,344099
dpd_estimator_compact-eco2-idle,bench_update_cycles,448
dpd_estimator_compact-eco2-idle,cell_area_um2,8712.59
dpd_estimator_compact-eco2-idle,core_area_um2,30373.5
dpd_estimator_compact-eco2-idle,die_area_um2,31146.6
dpd_estimator_compact-eco2-idle,net_power_mw,3.34166
dpd_estimator_compact-eco2-idle,power_mw,18.3417
dpd_estimator_compact-eco2-idle,update_lane_cycles,896
dpd_estimator_compact-idle,bench_lanes,2
dpd_estimator_compact-idle,bench_pass_cycles,344099
dpd_estimator_compact-idle,bench_update_cycles,448
dpd_estimator_compact-idle,cell_area_um2,8712.59
dpd_estimator_compact-idle,core_area_um2,30373.5
dpd_estimator_compact-idle,die_area_um2,31146.6
dpd_estimator_compact-idle,net_power_mw,3.33996
dpd_estimator_compact-idle,power_mw,18.34
dpd_estimator_compact-idle,update_lane_cycles,896
dpd_estimator_compact-lp,bench_lanes,2
dpd_estimator_compact-lp,bench_pass_cycles,344099
dpd_estimator_compact-lp,bench_update_cycles,448
dpd_estimator_compact-lp,cell_area_um2,8212.24
dpd_estimator_compact-lp,core_area_um2,30373.5
dpd_estimator_compact-lp,die_area_um2,31146.6
dpd_estimator_compact-lp,excepted_endpoints,0
dpd_estimator_compact-lp,exceptions,2
dpd_estimator_compact-lp,hold_slack_ns,0.01212
dpd_estimator_compact-lp,net_power_mw,15.8705
dpd_estimator_compact-lp,period_ns,1.11
dpd_estimator_compact-lp,power_mw,30.8705
dpd_estimator_compact-lp,setup_slack_ns,0.039848
dpd_estimator_compact-lp,synth_cells,50526
dpd_estimator_compact-lp,timed_endpoints,32499
dpd_estimator_compact-lp,update_lane_cycles,896
dpd_estimator_compact-lp,wire_length_um,425057
dpd_estimator_compact-lp-idle,bench_lanes,2
dpd_estimator_compact-lp-idle,bench_pass_cycles,344099
dpd_estimator_compact-lp-idle,bench_update_cycles,448
dpd_estimator_compact-lp-idle,cell_area_um2,8212.24
dpd_estimator_compact-lp-idle,core_area_um2,30373.5
dpd_estimator_compact-lp-idle,die_area_um2,31146.6
dpd_estimator_compact-lp-idle,net_power_mw,3.22151
dpd_estimator_compact-lp-idle,power_mw,18.2215
dpd_estimator_compact-lp-idle,update_lane_cycles,896
dpd_estimator_wide,bench_lanes,2
dpd_estimator_wide,bench_pass_cycles,344099
dpd_estimator_wide,bench_update_cycles,448
dpd_estimator_wide,cell_area_um2,8407.06
dpd_estimator_wide,cell_power_mw,12.1143
dpd_estimator_wide,core_area_um2,30373.5
dpd_estimator_wide,die_area_um2,31146.6
dpd_estimator_wide,excepted_endpoints,0
dpd_estimator_wide,exceptions,2
dpd_estimator_wide,hold_slack_ns,0.015556
dpd_estimator_wide,net_power_mw,14.2534
dpd_estimator_wide,period_ns,1.11
dpd_estimator_wide,power_mw,23.2534
dpd_estimator_wide,setup_slack_ns,0.043438
dpd_estimator_wide,synth_cells,52152
dpd_estimator_wide,timed_endpoints,33819
dpd_estimator_wide,update_lane_cycles,896
dpd_estimator_wide,wire_length_um,386399
dpd_estimator_wide-idle,bench_lanes,2
dpd_estimator_wide-idle,bench_pass_cycles,344099
dpd_estimator_wide-idle,bench_update_cycles,448
dpd_estimator_wide-idle,cell_area_um2,8407.06
dpd_estimator_wide-idle,cell_power_mw,1.7951
dpd_estimator_wide-idle,core_area_um2,30373.5
dpd_estimator_wide-idle,die_area_um2,31146.6
dpd_estimator_wide-idle,net_power_mw,2.5685
dpd_estimator_wide-idle,power_mw,11.5685
dpd_estimator_wide-idle,update_lane_cycles,896
