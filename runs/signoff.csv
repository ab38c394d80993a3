name,figure,value
vpc_slice,bench_burst_latency_cycles,69
vpc_slice,bench_group_interval_cycles,56
vpc_slice,bench_latency_cycles,53
vpc_slice,cell_area_um2,422779
vpc_slice,core_area_um2,5.15048e+06
vpc_slice,die_area_um2,5.25324e+06
vpc_slice,excepted_endpoints,956
vpc_slice,exceptions,14
vpc_slice,hold_slack_ns,0.095588
vpc_slice,logic_power_mw,29.0316
vpc_slice,max_delays_ns,10
vpc_slice,period_ns,12.121
vpc_slice,power_mw,71.8002
vpc_slice,setup_slack_ns,1.07133
vpc_slice,synth_cells,26019
vpc_slice,timed_endpoints,38091
vpc_slice,wire_length_um,2.28489e+06
vpc_slice_100mhz,bench_burst_latency_cycles,68
vpc_slice_100mhz,bench_group_interval_cycles,56
vpc_slice_100mhz,bench_latency_cycles,54
vpc_slice_100mhz,cell_area_um2,438467
vpc_slice_100mhz,core_area_um2,5.15048e+06
vpc_slice_100mhz,die_area_um2,5.25324e+06
vpc_slice_100mhz,excepted_endpoints,956
vpc_slice_100mhz,exceptions,14
vpc_slice_100mhz,hold_slack_ns,0.069642
vpc_slice_100mhz,logic_power_mw,35.5533
vpc_slice_100mhz,max_delays_ns,10
vpc_slice_100mhz,period_ns,10
vpc_slice_100mhz,power_mw,79.2951
vpc_slice_100mhz,setup_slack_ns,1.04108
vpc_slice_100mhz,synth_cells,26832
vpc_slice_100mhz,timed_endpoints,38091
vpc_slice_100mhz,wire_length_um,2.34643e+06
vpc_slice_100mhz_eco,bench_burst_latency_cycles,68
vpc_slice_100mhz_eco,bench_group_interval_cycles,56
vpc_slice_100mhz_eco,bench_latency_cycles,54
vpc_slice_100mhz_eco,cell_area_um2,439140
vpc_slice_100mhz_eco,core_area_um2,5.15048e+06
vpc_slice_100mhz_eco,die_area_um2,5.25324e+06
vpc_slice_100mhz_eco,eco_cells_changed,169
vpc_slice_100mhz_eco,excepted_endpoints,956
vpc_slice_100mhz_eco,exceptions,14
vpc_slice_100mhz_eco,hold_slack_ns,0.077836
vpc_slice_100mhz_eco,logic_power_mw,35.5739
vpc_slice_100mhz_eco,max_delays_ns,10
vpc_slice_100mhz_eco,period_ns,10
vpc_slice_100mhz_eco,power_mw,79.3157
vpc_slice_100mhz_eco,setup_slack_ns,1.02029
vpc_slice_100mhz_eco,synth_cells,26761
vpc_slice_100mhz_eco,timed_endpoints,38099
vpc_slice_100mhz_eco,wire_length_um,2.3566e+06
vpc_slice_eco,bench_burst_latency_cycles,69
vpc_slice_eco,bench_group_interval_cycles,56
vpc_slice_eco,bench_latency_cycles,53
vpc_slice_eco,cell_area_um2,423430
vpc_slice_eco,core_area_um2,5.15048e+06
vpc_slice_eco,die_area_um2,5.25324e+06
vpc_slice_eco,eco_cells_changed,158
vpc_slice_eco,excepted_endpoints,956
vpc_slice_eco,exceptions,14
vpc_slice_eco,hold_slack_ns,0.095588
vpc_slice_eco,logic_power_mw,29.0454
vpc_slice_eco,max_delays_ns,10
vpc_slice_eco,period_ns,12.121
vpc_slice_eco,power_mw,71.814
vpc_slice_eco,setup_slack_ns,1.07144
vpc_slice_eco,synth_cells,26104
vpc_slice_eco,timed_endpoints,38099
vpc_slice_eco,wire_length_um,2.29735e+06
