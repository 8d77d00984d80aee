name,figure,value
aracari_lzc,bench_half_load_end_ns,1.01118e+06
aracari_lzc,bench_half_load_period,30856
aracari_lzc,bench_half_load_start_ns,742860
aracari_lzc,bench_idle_end_ns,381107
aracari_lzc,bench_idle_start_ns,207193
aracari_lzc,bench_lanes,4
aracari_lzc,bench_sustained_backlog,1
aracari_lzc,bench_sustained_tile_cycles,33646
aracari_lzc,bench_tile_cycles,15428
aracari_lzc,cell_area_um2,368610
aracari_lzc,core_area_um2,2.03399e+06
aracari_lzc,die_area_um2,2.16e+06
aracari_lzc,excepted_endpoints,108
aracari_lzc,exceptions,12
aracari_lzc,hold_slack_ns,0.118352
aracari_lzc,max_delays_ns,8.695
aracari_lzc,period_ns,8.695
aracari_lzc,power_mw,14.6933
aracari_lzc,setup_slack_ns,1.67535
aracari_lzc,synth_cells,13551
aracari_lzc,tile_lane_cycles,61712
aracari_lzc,timed_endpoints,19343
aracari_lzc,wire_length_um,1.4379e+06
aracari_lzc_eco1,bench_half_load_end_ns,1.01118e+06
aracari_lzc_eco1,bench_half_load_period,30856
aracari_lzc_eco1,bench_half_load_start_ns,742860
aracari_lzc_eco1,bench_idle_end_ns,381107
aracari_lzc_eco1,bench_idle_start_ns,207193
aracari_lzc_eco1,bench_lanes,4
aracari_lzc_eco1,bench_sustained_backlog,1
aracari_lzc_eco1,bench_sustained_tile_cycles,33646
aracari_lzc_eco1,bench_tile_cycles,15428
aracari_lzc_eco1,cell_area_um2,368610
aracari_lzc_eco1,core_area_um2,2.03399e+06
aracari_lzc_eco1,die_area_um2,2.16e+06
aracari_lzc_eco1,excepted_endpoints,108
aracari_lzc_eco1,exceptions,12
aracari_lzc_eco1,hold_slack_ns,0.118352
aracari_lzc_eco1,max_delays_ns,8.695
aracari_lzc_eco1,period_ns,8.695
aracari_lzc_eco1,power_mw,14.6936
aracari_lzc_eco1,setup_slack_ns,1.67535
aracari_lzc_eco1,synth_cells,13660
aracari_lzc_eco1,tile_lane_cycles,61712
aracari_lzc_eco1,timed_endpoints,19343
aracari_lzc_eco1,wire_length_um,1.43837e+06
