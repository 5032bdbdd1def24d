name,figure,value
ibw_bank,bench_cycles,10000
ibw_bank,bench_workload_end_ns,10393
ibw_bank,bench_workload_start_ns,393
ibw_bank,bench_write_beats_per_kcycle,110
ibw_bank,cell_area_um2,1929.23
ibw_bank,core_area_um2,11917.8
ibw_bank,die_area_um2,12159.7
ibw_bank,excepted_endpoints,0
ibw_bank,exceptions,2
ibw_bank,hold_slack_ns,0.019617
ibw_bank,period_ns,1
ibw_bank,power_mw,39.215
ibw_bank,setup_slack_ns,0.028619
ibw_bank,synth_cells,10910
ibw_bank,timed_endpoints,9928
ibw_bank,wire_length_um,158249
ibw_top,bench_cycles,25844
ibw_top,bench_read_beats_per_kcycle,999
ibw_top,bench_read_latency_cycles,9
ibw_top,bench_rebuild_latency_cycles,9
ibw_top,bench_workload_end_ns,10188
ibw_top,bench_workload_start_ns,36
ibw_top,bench_write_beats_per_kcycle,999
ibw_top,cell_area_um2,9015.09
ibw_top,core_area_um2,142677
ibw_top,die_area_um2,149338
ibw_top,excepted_endpoints,1176
ibw_top,exceptions,14
ibw_top,hold_slack_ns,0.005822
ibw_top,max_delays_ns,12.28
ibw_top,period_ns,1
ibw_top,power_mw,346.446
ibw_top,setup_slack_ns,0.036317
ibw_top,synth_cells,43819
ibw_top,timed_endpoints,60626
ibw_top,wire_length_um,836753
ibw_top-eco,bench_cycles,10239
ibw_top-eco,bench_read_beats_per_kcycle,1000
ibw_top-eco,bench_read_latency_cycles,9
ibw_top-eco,bench_rebuild_latency_cycles,9
ibw_top-eco,bench_write_beats_per_kcycle,1000
ibw_top-eco,cell_area_um2,8879.02
ibw_top-eco,core_area_um2,142677
ibw_top-eco,die_area_um2,149338
ibw_top-eco,excepted_endpoints,1176
ibw_top-eco,exceptions,14
ibw_top-eco,hold_slack_ns,0.011675
ibw_top-eco,max_delays_ns,12.28
ibw_top-eco,period_ns,1
ibw_top-eco,power_mw,344.328
ibw_top-eco,setup_slack_ns,0.02339
ibw_top-eco,synth_cells,42431
ibw_top-eco,timed_endpoints,59774
ibw_top-eco,wire_length_um,784959
