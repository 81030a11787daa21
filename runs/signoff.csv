name,figure,value
nhr,bench_bist_end_ns,6826
nhr,bench_bist_start_ns,798
nhr,bench_cycles,104508
nhr,bench_cycles_per_object,1.79
nhr,bench_mbist_cycles,5152
nhr,bench_recursive_cycles_per_object,2.066
nhr,bench_relink_cycles_per_object,25.974
nhr,bench_single_list_cycles_per_object,1.531
nhr,bench_walk_swap_latency_cycles,24
nhr,bench_workload_end_ns,68822
nhr,bench_workload_start_ns,63944
nhr,cell_area_um2,11534.7
nhr,core_area_um2,52838.5
nhr,die_area_um2,55684.5
nhr,excepted_endpoints,5032
nhr,exceptions,29
nhr,hold_slack_ns,0.006718
nhr,max_delays_ns,3.528
nhr,multicycles,22
nhr,period_ns,1.176
nhr,power_mw,89.8546
nhr,setup_slack_ns,0.009455
nhr,synth_cells,79391
nhr,timed_endpoints,83760
nhr,wire_length_um,1.12129e+06
