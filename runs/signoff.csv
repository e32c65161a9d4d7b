name,figure,value
mau,bench_back_to_back_headers_per_kcycle,1000
mau,bench_cycles,22813
mau,bench_headers_per_kcycle,892
mau,bench_latency_cycles,14
mau,bench_workload_end_ns,14679
mau,bench_workload_start_ns,9888
mau,cell_area_um2,9261.35
mau,core_area_um2,228895
mau,die_area_um2,231009
mau,excepted_endpoints,1478
mau,exceptions,8
mau,hold_slack_ns,0.001351
mau,max_delays_ns,2.709
mau,period_ns,0.709
mau,power_mw,306.488
mau,setup_slack_ns,-0.001517
mau,synth_cells,22029
mau,timed_endpoints,55654
mau,wire_length_um,1.67806e+06
mau_slice,bench_back_to_back_headers_per_kcycle,1000
mau_slice,bench_cycles,22813
mau_slice,bench_headers_per_kcycle,892
mau_slice,bench_latency_cycles,14
mau_slice,bench_workload_end_ns,14679
mau_slice,bench_workload_start_ns,9888
mau_slice,cell_area_um2,11603.4
mau_slice,core_area_um2,18815.5
mau_slice,die_area_um2,34371
mau_slice,excepted_endpoints,0
mau_slice,exceptions,2
mau_slice,hold_slack_ns,0.00553
mau_slice,period_ns,0.709
mau_slice,power_mw,53.7678
mau_slice,setup_slack_ns,0.010282
mau_slice,synth_cells,46885
mau_slice,timed_endpoints,66624
mau_slice,wire_length_um,688140
