name,figure,value
keflavik_txd,bench_busy_end_ns,2529.32
keflavik_txd,bench_busy_start_ns,2080.95
keflavik_txd,bench_hit_latency_cycles,10
keflavik_txd,bench_hit_texels_per_clock,2
keflavik_txd,bench_idle_end_ns,6487.68
keflavik_txd,bench_idle_start_ns,4611.68
keflavik_txd,cell_area_um2,10656.3
keflavik_txd,core_area_um2,14977.1
keflavik_txd,die_area_um2,46429
keflavik_txd,excepted_endpoints,234
keflavik_txd,exceptions,18
keflavik_txd,hold_slack_ns,0.011749
keflavik_txd,max_delays_ns,0.938
keflavik_txd,period_ns,0.938
keflavik_txd,power_mw,77.9137
keflavik_txd,setup_slack_ns,0.035389
keflavik_txd,synth_cells,59611
keflavik_txd,timed_endpoints,57143
keflavik_txd,wire_length_um,799785
