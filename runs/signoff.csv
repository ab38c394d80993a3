name,figure,value
vpc_slice,bench_burst_latency_cycles,69
vpc_slice,bench_group_interval_cycles,56
vpc_slice,bench_latency_cycles,53
vpc_slice,cell_area_um2,427410
vpc_slice,core_area_um2,5.15048e+06
vpc_slice,die_area_um2,5.25324e+06
vpc_slice,excepted_endpoints,956
vpc_slice,exceptions,14
vpc_slice,hold_slack_ns,0.081887
vpc_slice,logic_power_mw,29.1329
vpc_slice,max_delays_ns,10
vpc_slice,period_ns,12.121
vpc_slice,power_mw,71.9003
vpc_slice,setup_slack_ns,1.2785
vpc_slice,synth_cells,26019
vpc_slice,timed_endpoints,38091
vpc_slice,wire_length_um,2.29255e+06
vpc_slice_100mhz,bench_burst_latency_cycles,68
vpc_slice_100mhz,bench_group_interval_cycles,56
vpc_slice_100mhz,bench_latency_cycles,54
vpc_slice_100mhz,cell_area_um2,431872
vpc_slice_100mhz,core_area_um2,5.15048e+06
vpc_slice_100mhz,die_area_um2,5.25324e+06
vpc_slice_100mhz,excepted_endpoints,956
vpc_slice_100mhz,exceptions,14
vpc_slice_100mhz,hold_slack_ns,0.0597
vpc_slice_100mhz,logic_power_mw,35.2495
vpc_slice_100mhz,max_delays_ns,10
vpc_slice_100mhz,period_ns,10
vpc_slice_100mhz,power_mw,78.9849
vpc_slice_100mhz,setup_slack_ns,0.992846
vpc_slice_100mhz,synth_cells,26832
vpc_slice_100mhz,timed_endpoints,38091
vpc_slice_100mhz,wire_length_um,2.3161e+06
vpc_slice_100mhz_eco,bench_burst_latency_cycles,68
vpc_slice_100mhz_eco,bench_group_interval_cycles,56
vpc_slice_100mhz_eco,bench_latency_cycles,54
vpc_slice_100mhz_eco,cell_area_um2,432423
vpc_slice_100mhz_eco,core_area_um2,5.15048e+06
vpc_slice_100mhz_eco,die_area_um2,5.25324e+06
vpc_slice_100mhz_eco,eco_cells_changed,143
vpc_slice_100mhz_eco,excepted_endpoints,956
vpc_slice_100mhz_eco,exceptions,14
vpc_slice_100mhz_eco,hold_slack_ns,0.063687
vpc_slice_100mhz_eco,logic_power_mw,35.2639
vpc_slice_100mhz_eco,max_delays_ns,10
vpc_slice_100mhz_eco,period_ns,10
vpc_slice_100mhz_eco,power_mw,78.9993
vpc_slice_100mhz_eco,setup_slack_ns,0.992844
vpc_slice_100mhz_eco,synth_cells,26761
vpc_slice_100mhz_eco,timed_endpoints,38099
vpc_slice_100mhz_eco,wire_length_um,2.3244e+06
vpc_slice_eco,bench_burst_latency_cycles,69
vpc_slice_eco,bench_group_interval_cycles,56
vpc_slice_eco,bench_latency_cycles,53
vpc_slice_eco,cell_area_um2,427890
vpc_slice_eco,core_area_um2,5.15048e+06
vpc_slice_eco,die_area_um2,5.25324e+06
vpc_slice_eco,eco_cells_changed,133
vpc_slice_eco,excepted_endpoints,956
vpc_slice_eco,exceptions,14
vpc_slice_eco,hold_slack_ns,0.081745
vpc_slice_eco,logic_power_mw,29.1405
vpc_slice_eco,max_delays_ns,10
vpc_slice_eco,period_ns,12.121
vpc_slice_eco,power_mw,71.908
vpc_slice_eco,setup_slack_ns,1.2785
vpc_slice_eco,synth_cells,26104
vpc_slice_eco,timed_endpoints,38099
vpc_slice_eco,wire_length_um,2.29819e+06
