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
keflavik_txd_eco,bench_busy_end_ns,2529.32
keflavik_txd_eco,bench_busy_start_ns,2080.95
keflavik_txd_eco,bench_hit_latency_cycles,10
keflavik_txd_eco,bench_hit_texels_per_clock,2
keflavik_txd_eco,bench_idle_end_ns,6487.68
keflavik_txd_eco,bench_idle_start_ns,4611.68
keflavik_txd_eco,cell_area_um2,10645.9
keflavik_txd_eco,core_area_um2,14977.1
keflavik_txd_eco,die_area_um2,46429
keflavik_txd_eco,excepted_endpoints,238
keflavik_txd_eco,exceptions,18
keflavik_txd_eco,hold_slack_ns,0.009455
keflavik_txd_eco,max_delays_ns,0.938
keflavik_txd_eco,period_ns,0.938
keflavik_txd_eco,power_mw,78.0511
keflavik_txd_eco,setup_slack_ns,0.025581
keflavik_txd_eco,synth_cells,60391
keflavik_txd_eco,timed_endpoints,57171
keflavik_txd_eco,wire_length_um,804655
keflavik_txd_eco_narrow,bench_busy_end_ns,2529.32
keflavik_txd_eco_narrow,bench_busy_start_ns,2080.95
keflavik_txd_eco_narrow,bench_hit_latency_cycles,10
keflavik_txd_eco_narrow,bench_hit_texels_per_clock,2
keflavik_txd_eco_narrow,bench_idle_end_ns,6487.68
keflavik_txd_eco_narrow,bench_idle_start_ns,4611.68
keflavik_txd_eco_narrow,cell_area_um2,10588.9
keflavik_txd_eco_narrow,core_area_um2,14071.4
keflavik_txd_eco_narrow,die_area_um2,43640.5
keflavik_txd_eco_narrow,excepted_endpoints,238
keflavik_txd_eco_narrow,exceptions,18
keflavik_txd_eco_narrow,hold_slack_ns,0.010324
keflavik_txd_eco_narrow,max_delays_ns,0.938
keflavik_txd_eco_narrow,period_ns,0.938
keflavik_txd_eco_narrow,power_mw,78.2019
keflavik_txd_eco_narrow,setup_slack_ns,0.03445
keflavik_txd_eco_narrow,synth_cells,60391
keflavik_txd_eco_narrow,timed_endpoints,57171
keflavik_txd_eco_narrow,wire_length_um,802549
keflavik_txd_narrow,bench_busy_end_ns,2529.32
keflavik_txd_narrow,bench_busy_start_ns,2080.95
keflavik_txd_narrow,bench_hit_latency_cycles,10
keflavik_txd_narrow,bench_hit_texels_per_clock,2
keflavik_txd_narrow,bench_idle_end_ns,6487.68
keflavik_txd_narrow,bench_idle_start_ns,4611.68
keflavik_txd_narrow,cell_area_um2,10582.4
keflavik_txd_narrow,core_area_um2,14071.4
keflavik_txd_narrow,die_area_um2,43640.5
keflavik_txd_narrow,excepted_endpoints,234
keflavik_txd_narrow,exceptions,18
keflavik_txd_narrow,hold_slack_ns,0.010302
keflavik_txd_narrow,max_delays_ns,0.938
keflavik_txd_narrow,period_ns,0.938
keflavik_txd_narrow,power_mw,78.1712
keflavik_txd_narrow,setup_slack_ns,0.035874
keflavik_txd_narrow,synth_cells,59611
keflavik_txd_narrow,timed_endpoints,57143
keflavik_txd_narrow,wire_length_um,800470
