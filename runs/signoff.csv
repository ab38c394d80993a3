name,figure,value
vpc_slice,bench_burst_latency_cycles,69
vpc_slice,bench_group_interval_cycles,56
vpc_slice,bench_latency_cycles,53
vpc_slice,cell_area_um2,430365
vpc_slice,core_area_um2,5.15048e+06
vpc_slice,die_area_um2,5.25324e+06
vpc_slice,excepted_endpoints,956
vpc_slice,exceptions,14
vpc_slice,hold_slack_ns,0.059045
vpc_slice,max_delays_ns,10
vpc_slice,period_ns,12.121
vpc_slice,power_mw,99.0466
vpc_slice,setup_slack_ns,1.235
vpc_slice,synth_cells,25810
vpc_slice,timed_endpoints,37976
vpc_slice,wire_length_um,2.25977e+06
vpc_slice_100mhz,bench_burst_latency_cycles,68
vpc_slice_100mhz,bench_group_interval_cycles,56
vpc_slice_100mhz,bench_latency_cycles,54
vpc_slice_100mhz,cell_area_um2,442013
vpc_slice_100mhz,core_area_um2,5.15048e+06
vpc_slice_100mhz,die_area_um2,5.25324e+06
vpc_slice_100mhz,excepted_endpoints,956
vpc_slice_100mhz,exceptions,14
vpc_slice_100mhz,hold_slack_ns,0.090995
vpc_slice_100mhz,max_delays_ns,10
vpc_slice_100mhz,period_ns,10
vpc_slice_100mhz,power_mw,113.485
vpc_slice_100mhz,setup_slack_ns,1.121
vpc_slice_100mhz,synth_cells,26718
vpc_slice_100mhz,timed_endpoints,37976
vpc_slice_100mhz,wire_length_um,2.28692e+06
vpc_slice_100mhz_eco,bench_burst_latency_cycles,68
vpc_slice_100mhz_eco,bench_group_interval_cycles,56
vpc_slice_100mhz_eco,bench_latency_cycles,54
vpc_slice_100mhz_eco,cell_area_um2,442349
vpc_slice_100mhz_eco,core_area_um2,5.15048e+06
vpc_slice_100mhz_eco,die_area_um2,5.25324e+06
vpc_slice_100mhz_eco,eco_cells_changed,115
vpc_slice_100mhz_eco,excepted_endpoints,956
vpc_slice_100mhz_eco,exceptions,14
vpc_slice_100mhz_eco,hold_slack_ns,0.090997
vpc_slice_100mhz_eco,max_delays_ns,10
vpc_slice_100mhz_eco,period_ns,10
vpc_slice_100mhz_eco,power_mw,113.501
vpc_slice_100mhz_eco,setup_slack_ns,1.11788
vpc_slice_100mhz_eco,synth_cells,26917
vpc_slice_100mhz_eco,timed_endpoints,37984
vpc_slice_100mhz_eco,wire_length_um,2.29453e+06
vpc_slice_eco,bench_burst_latency_cycles,69
vpc_slice_eco,bench_group_interval_cycles,56
vpc_slice_eco,bench_latency_cycles,53
vpc_slice_eco,cell_area_um2,430752
vpc_slice_eco,core_area_um2,5.15048e+06
vpc_slice_eco,die_area_um2,5.25324e+06
vpc_slice_eco,eco_cells_changed,119
vpc_slice_eco,excepted_endpoints,956
vpc_slice_eco,exceptions,14
vpc_slice_eco,hold_slack_ns,0.059133
vpc_slice_eco,max_delays_ns,10
vpc_slice_eco,period_ns,12.121
vpc_slice_eco,power_mw,99.0571
vpc_slice_eco,setup_slack_ns,1.23499
vpc_slice_eco,synth_cells,26004
vpc_slice_eco,timed_endpoints,37984
vpc_slice_eco,wire_length_um,2.26754e+06
