name,figure,value
keflavik_txd,bench_busy_end_ns,2174.8
keflavik_txd,bench_busy_start_ns,1792.4
keflavik_txd,bench_hit_latency_cycles,10
keflavik_txd,bench_hit_texels_per_clock,2
keflavik_txd,bench_idle_end_ns,5554
keflavik_txd,bench_idle_start_ns,3954
keflavik_txd,cell_area_um2,10140.3
keflavik_txd,core_area_um2,14977.1
keflavik_txd,die_area_um2,46429
keflavik_txd,excepted_endpoints,238
keflavik_txd,exceptions,18
keflavik_txd,hold_slack_ns,0.007967
keflavik_txd,max_delays_ns,0.8
keflavik_txd,period_ns,0.8
keflavik_txd,power_mw,89.7474
keflavik_txd,setup_slack_ns,0.022318
keflavik_txd,standard_cell_power_mw,32.2821
keflavik_txd,synth_cells,58812
keflavik_txd,timed_endpoints,57807
keflavik_txd,wire_length_um,793996
keflavik_txd_narrow,bench_busy_end_ns,2174.8
keflavik_txd_narrow,bench_busy_start_ns,1792.4
keflavik_txd_narrow,bench_hit_latency_cycles,10
keflavik_txd_narrow,bench_hit_texels_per_clock,2
keflavik_txd_narrow,bench_idle_end_ns,5554
keflavik_txd_narrow,bench_idle_start_ns,3954
keflavik_txd_narrow,cell_area_um2,10015.1
keflavik_txd_narrow,core_area_um2,14071.4
keflavik_txd_narrow,die_area_um2,43640.5
keflavik_txd_narrow,excepted_endpoints,238
keflavik_txd_narrow,exceptions,18
keflavik_txd_narrow,hold_slack_ns,0.008455
keflavik_txd_narrow,max_delays_ns,0.8
keflavik_txd_narrow,period_ns,0.8
keflavik_txd_narrow,power_mw,88.8961
keflavik_txd_narrow,setup_slack_ns,0.02185
keflavik_txd_narrow,standard_cell_power_mw,31.3851
keflavik_txd_narrow,synth_cells,58812
keflavik_txd_narrow,timed_endpoints,57807
keflavik_txd_narrow,wire_length_um,782816
