name,figure,value
vpc_slice,bench_burst_latency_cycles,69
vpc_slice,bench_group_interval_cycles,56
vpc_slice,bench_latency_cycles,53
vpc_slice,cell_area_um2,436821
vpc_slice,core_area_um2,5.15048e+06
vpc_slice,die_area_um2,5.25324e+06
vpc_slice,excepted_endpoints,956
vpc_slice,exceptions,14
vpc_slice,hold_slack_ns,0.094561
vpc_slice,logic_power_mw,29.2737
vpc_slice,max_delays_ns,10
vpc_slice,period_ns,12.121
vpc_slice,power_mw,72.0403
vpc_slice,setup_slack_ns,1.26456
vpc_slice,synth_cells,26019
vpc_slice,timed_endpoints,38227
vpc_slice,wire_length_um,2.30751e+06
vpc_slice_100mhz,bench_burst_latency_cycles,68
vpc_slice_100mhz,bench_group_interval_cycles,56
vpc_slice_100mhz,bench_latency_cycles,54
vpc_slice_100mhz,cell_area_um2,447927
vpc_slice_100mhz,core_area_um2,5.15048e+06
vpc_slice_100mhz,die_area_um2,5.25324e+06
vpc_slice_100mhz,excepted_endpoints,956
vpc_slice_100mhz,exceptions,14
vpc_slice_100mhz,hold_slack_ns,0.066552
vpc_slice_100mhz,logic_power_mw,35.9369
vpc_slice_100mhz,max_delays_ns,10
vpc_slice_100mhz,period_ns,10
vpc_slice_100mhz,power_mw,79.6726
vpc_slice_100mhz,setup_slack_ns,0.990553
vpc_slice_100mhz,synth_cells,26832
vpc_slice_100mhz,timed_endpoints,38227
vpc_slice_100mhz,wire_length_um,2.32972e+06
vpc_slice_100mhz_eco,bench_burst_latency_cycles,68
vpc_slice_100mhz_eco,bench_group_interval_cycles,56
vpc_slice_100mhz_eco,bench_latency_cycles,54
vpc_slice_100mhz_eco,cell_area_um2,450237
vpc_slice_100mhz_eco,core_area_um2,5.15048e+06
vpc_slice_100mhz_eco,die_area_um2,5.25324e+06
vpc_slice_100mhz_eco,eco_cells_changed,134
vpc_slice_100mhz_eco,excepted_endpoints,956
vpc_slice_100mhz_eco,exceptions,14
vpc_slice_100mhz_eco,hold_slack_ns,0.083529
vpc_slice_100mhz_eco,logic_power_mw,36.5608
vpc_slice_100mhz_eco,max_delays_ns,10
vpc_slice_100mhz_eco,period_ns,10
vpc_slice_100mhz_eco,power_mw,80.302
vpc_slice_100mhz_eco,setup_slack_ns,0.840737
vpc_slice_100mhz_eco,synth_cells,27065
vpc_slice_100mhz_eco,timed_endpoints,38259
vpc_slice_100mhz_eco,wire_length_um,2.3488e+06
vpc_slice_100mhz_metal,bench_burst_latency_cycles,68
vpc_slice_100mhz_metal,bench_group_interval_cycles,56
vpc_slice_100mhz_metal,bench_latency_cycles,54
vpc_slice_100mhz_metal,cell_area_um2,449824
vpc_slice_100mhz_metal,core_area_um2,5.15048e+06
vpc_slice_100mhz_metal,die_area_um2,5.25324e+06
vpc_slice_100mhz_metal,excepted_endpoints,956
vpc_slice_100mhz_metal,exceptions,14
vpc_slice_100mhz_metal,hold_slack_ns,0.083424
vpc_slice_100mhz_metal,logic_power_mw,36.5591
vpc_slice_100mhz_metal,max_delays_ns,10
vpc_slice_100mhz_metal,metal_cells_changed,0
vpc_slice_100mhz_metal,period_ns,10
vpc_slice_100mhz_metal,power_mw,80.3003
vpc_slice_100mhz_metal,setup_slack_ns,0.839294
vpc_slice_100mhz_metal,synth_cells,26859
vpc_slice_100mhz_metal,timed_endpoints,38253
vpc_slice_100mhz_metal,wire_length_um,2.34709e+06
vpc_slice_eco,bench_burst_latency_cycles,69
vpc_slice_eco,bench_group_interval_cycles,56
vpc_slice_eco,bench_latency_cycles,53
vpc_slice_eco,cell_area_um2,443404
vpc_slice_eco,core_area_um2,5.15048e+06
vpc_slice_eco,die_area_um2,5.25324e+06
vpc_slice_eco,eco_cells_changed,151
vpc_slice_eco,excepted_endpoints,956
vpc_slice_eco,exceptions,14
vpc_slice_eco,hold_slack_ns,0.074185
vpc_slice_eco,logic_power_mw,29.6901
vpc_slice_eco,max_delays_ns,10
vpc_slice_eco,period_ns,12.121
vpc_slice_eco,power_mw,72.4551
vpc_slice_eco,setup_slack_ns,1.36303
vpc_slice_eco,synth_cells,26159
vpc_slice_eco,timed_endpoints,38259
vpc_slice_eco,wire_length_um,2.32537e+06
vpc_slice_l8,bench_burst_latency_cycles,68
vpc_slice_l8,bench_group_interval_cycles,28
vpc_slice_l8,bench_latency_cycles,53
vpc_slice_l8,cell_area_um2,620309
vpc_slice_l8,core_area_um2,7.18861e+06
vpc_slice_l8,die_area_um2,7.30993e+06
vpc_slice_l8,excepted_endpoints,964
vpc_slice_l8,exceptions,14
vpc_slice_l8,hold_slack_ns,0.096751
vpc_slice_l8,logic_power_mw,48.8506
vpc_slice_l8,max_delays_ns,10
vpc_slice_l8,period_ns,12.121
vpc_slice_l8,power_mw,113.056
vpc_slice_l8,setup_slack_ns,0.998914
vpc_slice_l8,synth_cells,40234
vpc_slice_l8,timed_endpoints,48543
vpc_slice_l8,wire_length_um,3.30594e+06
vpc_slice_l8_eco,bench_burst_latency_cycles,68
vpc_slice_l8_eco,bench_group_interval_cycles,28
vpc_slice_l8_eco,bench_latency_cycles,53
vpc_slice_l8_eco,cell_area_um2,621745
vpc_slice_l8_eco,core_area_um2,7.18861e+06
vpc_slice_l8_eco,die_area_um2,7.30993e+06
vpc_slice_l8_eco,eco_cells_changed,223
vpc_slice_l8_eco,excepted_endpoints,964
vpc_slice_l8_eco,exceptions,14
vpc_slice_l8_eco,hold_slack_ns,0.090549
vpc_slice_l8_eco,logic_power_mw,48.9736
vpc_slice_l8_eco,max_delays_ns,10
vpc_slice_l8_eco,period_ns,12.121
vpc_slice_l8_eco,power_mw,113.188
vpc_slice_l8_eco,setup_slack_ns,1.07351
vpc_slice_l8_eco,synth_cells,40335
vpc_slice_l8_eco,timed_endpoints,48575
vpc_slice_l8_eco,wire_length_um,3.25863e+06
vpc_slice_metal,bench_burst_latency_cycles,69
vpc_slice_metal,bench_group_interval_cycles,56
vpc_slice_metal,bench_latency_cycles,53
vpc_slice_metal,cell_area_um2,443042
vpc_slice_metal,core_area_um2,5.15048e+06
vpc_slice_metal,die_area_um2,5.25324e+06
vpc_slice_metal,excepted_endpoints,956
vpc_slice_metal,exceptions,14
vpc_slice_metal,hold_slack_ns,0.067257
vpc_slice_metal,logic_power_mw,29.6866
vpc_slice_metal,max_delays_ns,10
vpc_slice_metal,metal_cells_changed,0
vpc_slice_metal,period_ns,12.121
vpc_slice_metal,power_mw,72.4515
vpc_slice_metal,setup_slack_ns,1.3819
vpc_slice_metal,synth_cells,26117
vpc_slice_metal,timed_endpoints,38253
vpc_slice_metal,wire_length_um,2.32386e+06
