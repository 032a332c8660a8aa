name,figure,value
keflavik_txd,bench_busy_end_ns,2529.32
keflavik_txd,bench_busy_start_ns,2080.95
keflavik_txd,bench_hit_latency_cycles,10
keflavik_txd,bench_hit_texels_per_clock,2
keflavik_txd,bench_idle_end_ns,6487.68
keflavik_txd,bench_idle_start_ns,4611.68
keflavik_txd,cell_area_um2,9914.41
keflavik_txd,core_area_um2,14977.1
keflavik_txd,die_area_um2,46429
keflavik_txd,excepted_endpoints,238
keflavik_txd,exceptions,18
keflavik_txd,hold_slack_ns,0.010281
keflavik_txd,max_delays_ns,0.938
keflavik_txd,period_ns,0.938
keflavik_txd,power_mw,74.9831
keflavik_txd,setup_slack_ns,0.033067
keflavik_txd,standard_cell_power_mw,25.4454
keflavik_txd,synth_cells,58412
keflavik_txd,timed_endpoints,57203
keflavik_txd,wire_length_um,782655
keflavik_txd_narrow,bench_busy_end_ns,2529.32
keflavik_txd_narrow,bench_busy_start_ns,2080.95
keflavik_txd_narrow,bench_hit_latency_cycles,10
keflavik_txd_narrow,bench_hit_texels_per_clock,2
keflavik_txd_narrow,bench_idle_end_ns,6487.68
keflavik_txd_narrow,bench_idle_start_ns,4611.68
keflavik_txd_narrow,cell_area_um2,10020.5
keflavik_txd_narrow,core_area_um2,14071.4
keflavik_txd_narrow,die_area_um2,43640.5
keflavik_txd_narrow,excepted_endpoints,238
keflavik_txd_narrow,exceptions,18
keflavik_txd_narrow,hold_slack_ns,0.009208
keflavik_txd_narrow,max_delays_ns,0.938
keflavik_txd_narrow,period_ns,0.938
keflavik_txd_narrow,power_mw,75.1617
keflavik_txd_narrow,setup_slack_ns,0.031485
keflavik_txd_narrow,standard_cell_power_mw,25.5619
keflavik_txd_narrow,synth_cells,58412
keflavik_txd_narrow,timed_endpoints,57203
keflavik_txd_narrow,wire_length_um,794741
