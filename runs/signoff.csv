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
aracari_lzc_b1024,bench_half_load_end_ns,1.01119e+06
aracari_lzc_b1024,bench_half_load_period,30856
aracari_lzc_b1024,bench_half_load_start_ns,742869
aracari_lzc_b1024,bench_idle_end_ns,381107
aracari_lzc_b1024,bench_idle_start_ns,207193
aracari_lzc_b1024,bench_lanes,4
aracari_lzc_b1024,bench_sustained_backlog,1
aracari_lzc_b1024,bench_sustained_tile_cycles,33646
aracari_lzc_b1024,bench_tile_cycles,15428
aracari_lzc_b1024,cell_area_um2,387324
aracari_lzc_b1024,core_area_um2,1.45165e+06
aracari_lzc_b1024,die_area_um2,1.5606e+06
aracari_lzc_b1024,excepted_endpoints,110
aracari_lzc_b1024,exceptions,12
aracari_lzc_b1024,hold_slack_ns,0.115398
aracari_lzc_b1024,max_delays_ns,8.695
aracari_lzc_b1024,period_ns,8.695
aracari_lzc_b1024,power_mw,21.2246
aracari_lzc_b1024,setup_slack_ns,0.645015
aracari_lzc_b1024,synth_cells,14025
aracari_lzc_b1024,tile_lane_cycles,61712
aracari_lzc_b1024,timed_endpoints,19773
aracari_lzc_b1024,wire_length_um,1.52426e+06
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
aracari_lzc_compact_eco,bench_budget_wait_cycles,5
aracari_lzc_compact_eco,bench_half_load_end_ns,830554
aracari_lzc_compact_eco,bench_half_load_period,30856
aracari_lzc_compact_eco,bench_half_load_start_ns,610180
aracari_lzc_compact_eco,bench_idle_end_ns,313109
aracari_lzc_compact_eco,bench_idle_start_ns,170273
aracari_lzc_compact_eco,bench_lanes,4
aracari_lzc_compact_eco,bench_sustained_backlog,1
aracari_lzc_compact_eco,bench_sustained_tile_cycles,33646
aracari_lzc_compact_eco,bench_tile_cycles,15428
aracari_lzc_compact_eco,cell_area_um2,375445
aracari_lzc_compact_eco,cell_power_mw,13.9639
aracari_lzc_compact_eco,core_area_um2,1.66584e+06
aracari_lzc_compact_eco,die_area_um2,1.78215e+06
aracari_lzc_compact_eco,excepted_endpoints,110
aracari_lzc_compact_eco,exceptions,12
aracari_lzc_compact_eco,hold_slack_ns,0.124236
aracari_lzc_compact_eco,max_delays_ns,7.142
aracari_lzc_compact_eco,period_ns,7.142
aracari_lzc_compact_eco,power_mw,18.1245
aracari_lzc_compact_eco,setup_slack_ns,0.300109
aracari_lzc_compact_eco,synth_cells,13668
aracari_lzc_compact_eco,tile_lane_cycles,61712
aracari_lzc_compact_eco,timed_endpoints,19515
aracari_lzc_compact_eco,wire_length_um,1.43465e+06
aracari_lzc_eco,bench_budget_wait_cycles,5
aracari_lzc_eco,bench_half_load_end_ns,830554
aracari_lzc_eco,bench_half_load_period,30856
aracari_lzc_eco,bench_half_load_start_ns,610180
aracari_lzc_eco,bench_idle_end_ns,313109
aracari_lzc_eco,bench_idle_start_ns,170273
aracari_lzc_eco,bench_lanes,4
aracari_lzc_eco,bench_sustained_backlog,1
aracari_lzc_eco,bench_sustained_tile_cycles,33646
aracari_lzc_eco,bench_tile_cycles,15428
aracari_lzc_eco,cell_area_um2,380570
aracari_lzc_eco,cell_power_mw,14.0633
aracari_lzc_eco,core_area_um2,2.03399e+06
aracari_lzc_eco,die_area_um2,2.16e+06
aracari_lzc_eco,excepted_endpoints,110
aracari_lzc_eco,exceptions,12
aracari_lzc_eco,hold_slack_ns,0.131598
aracari_lzc_eco,max_delays_ns,7.142
aracari_lzc_eco,period_ns,7.142
aracari_lzc_eco,power_mw,18.2243
aracari_lzc_eco,setup_slack_ns,0.578493
aracari_lzc_eco,synth_cells,13668
aracari_lzc_eco,tile_lane_cycles,61712
aracari_lzc_eco,timed_endpoints,19515
aracari_lzc_eco,wire_length_um,1.43598e+06
