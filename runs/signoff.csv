name,figure,value
ibw_bank,bench_cycles,10239
ibw_bank,bench_read_beats_per_kcycle,1000
ibw_bank,bench_read_latency_cycles,9
ibw_bank,bench_rebuild_latency_cycles,9
ibw_bank,bench_write_beats_per_kcycle,1000
ibw_bank,cell_area_um2,1746.65
ibw_bank,core_area_um2,11917.8
ibw_bank,die_area_um2,12159.7
ibw_bank,excepted_endpoints,0
ibw_bank,exceptions,2
ibw_bank,hold_slack_ns,0.017364
ibw_bank,period_ns,1
ibw_bank,power_mw,38.9705
ibw_bank,setup_slack_ns,0.034498
ibw_bank,synth_cells,9174
ibw_bank,timed_endpoints,9584
ibw_bank,wire_length_um,153525
