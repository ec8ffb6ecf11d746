name,figure,value
swc_slice,bench_cycles,4652
swc_slice,bench_read_cycles_per_mb,469
swc_slice,bench_workload_end_ns,34781
swc_slice,bench_workload_start_ns,10295
swc_slice,cell_area_um2,281791
swc_slice,core_area_um2,1.20973e+06
swc_slice,die_area_um2,1.23112e+06
swc_slice,excepted_endpoints,5034
swc_slice,exceptions,5
swc_slice,hold_slack_ns,0.046995
swc_slice,max_delays_ns,4
swc_slice,period_ns,8.4175
swc_slice,power_mw,18.7709
swc_slice,setup_slack_ns,0.385018
swc_slice,synth_cells,12292
swc_slice,timed_endpoints,18599
swc_slice,wire_length_um,1.23268e+06
swc_top,bench_cycles,11301
swc_top,bench_read_cycles_per_mb,469
swc_top,bench_read_latency_cycles,8
swc_top,bench_workload_end_ns,85614
swc_top,bench_workload_start_ns,36633
swc_top,cell_area_um2,178952
swc_top,core_area_um2,8.10015e+06
swc_top,die_area_um2,8.3262e+06
swc_top,excepted_endpoints,7048
swc_top,exceptions,9
swc_top,hold_slack_ns,0.015344
swc_top,max_delays_ns,46
swc_top,period_ns,8.4175
swc_top,power_mw,102.644
swc_top,setup_slack_ns,0.332459
swc_top,synth_cells,4923
swc_top,timed_endpoints,14343
swc_top,wire_length_um,2.43946e+06
swc_top_eco1,bench_cycles,11301
swc_top_eco1,bench_read_cycles_per_mb,469
swc_top_eco1,bench_read_latency_cycles,8
swc_top_eco1,bench_workload_end_ns,85614
swc_top_eco1,bench_workload_start_ns,36633
swc_top_eco1,cell_area_um2,191934
swc_top_eco1,core_area_um2,8.10015e+06
swc_top_eco1,die_area_um2,8.3262e+06
swc_top_eco1,excepted_endpoints,3654
swc_top_eco1,exceptions,10
swc_top_eco1,hold_slack_ns,0.115332
swc_top_eco1,max_delays_ns,46
swc_top_eco1,period_ns,8.4175
swc_top_eco1,power_mw,127.961
swc_top_eco1,setup_slack_ns,0.714794
swc_top_eco1,synth_cells,4676
swc_top_eco1,timed_endpoints,12539
swc_top_eco1,wire_length_um,2.44449e+06
