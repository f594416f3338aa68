name,figure,value
hje,bench_cycles,5472
hje,bench_first_hit_latency_bank0,11
hje,bench_first_hit_latency_bank1,11
hje,bench_first_hit_latency_bank2,11
hje,bench_first_hit_latency_bank3,11
hje,bench_first_hit_latency_bank4,11
hje,bench_first_hit_latency_bank5,11
hje,bench_first_hit_latency_bank6,11
hje,bench_first_hit_latency_bank7,11
hje,bench_probe_tuples_per_kcycle,2481
hje,bench_sustained_end_ns,4890
hje,bench_sustained_start_ns,1784
hje,cell_area_um2,14309.9
hje,core_area_um2,62178.2
hje,die_area_um2,63282.3
hje,excepted_endpoints,2163
hje,exceptions,15
hje,hold_slack_ns,0.005079
hje,max_delays_ns,4.941
hje,period_ns,0.941
hje,power_mw,145.74
hje,setup_slack_ns,0.015128
hje,synth_cells,77532
hje,timed_endpoints,88424
hje,wire_length_um,857923
