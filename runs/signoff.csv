name,figure,value
aracari_lzc,bench_half_load_end_ns,830554
aracari_lzc,bench_half_load_period,30856
aracari_lzc,bench_half_load_start_ns,610180
aracari_lzc,bench_idle_end_ns,313109
aracari_lzc,bench_idle_start_ns,170273
aracari_lzc,bench_lanes,4
aracari_lzc,bench_sustained_backlog,1
aracari_lzc,bench_sustained_tile_cycles,33646
aracari_lzc,bench_tile_cycles,15428
aracari_lzc,cell_area_um2,380570
aracari_lzc,core_area_um2,2.03399e+06
aracari_lzc,die_area_um2,2.16e+06
aracari_lzc,excepted_endpoints,110
aracari_lzc,exceptions,12
aracari_lzc,hold_slack_ns,0.131598
aracari_lzc,max_delays_ns,7.142
aracari_lzc,period_ns,7.142
aracari_lzc,power_mw,18.2243
aracari_lzc,setup_slack_ns,0.578493
aracari_lzc,synth_cells,13701
aracari_lzc,tile_lane_cycles,61712
aracari_lzc,timed_endpoints,19515
aracari_lzc,wire_length_um,1.4353e+06
aracari_lzc_compact,bench_half_load_end_ns,830554
aracari_lzc_compact,bench_half_load_period,30856
aracari_lzc_compact,bench_half_load_start_ns,610180
aracari_lzc_compact,bench_idle_end_ns,313109
aracari_lzc_compact,bench_idle_start_ns,170273
aracari_lzc_compact,bench_lanes,4
aracari_lzc_compact,bench_sustained_backlog,1
aracari_lzc_compact,bench_sustained_tile_cycles,33646
aracari_lzc_compact,bench_tile_cycles,15428
aracari_lzc_compact,cell_area_um2,375445
aracari_lzc_compact,core_area_um2,1.66584e+06
aracari_lzc_compact,die_area_um2,1.78215e+06
aracari_lzc_compact,excepted_endpoints,110
aracari_lzc_compact,exceptions,12
aracari_lzc_compact,hold_slack_ns,0.124236
aracari_lzc_compact,max_delays_ns,7.142
aracari_lzc_compact,period_ns,7.142
aracari_lzc_compact,power_mw,18.1245
aracari_lzc_compact,setup_slack_ns,0.300109
aracari_lzc_compact,synth_cells,13701
aracari_lzc_compact,tile_lane_cycles,61712
aracari_lzc_compact,timed_endpoints,19515
aracari_lzc_compact,wire_length_um,1.43381e+06
