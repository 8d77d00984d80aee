name,figure,value
aracari_lzc,bench_half_load_end_ns,1.01118e+06
aracari_lzc,bench_half_load_period,30856
aracari_lzc,bench_half_load_start_ns,742851
aracari_lzc,bench_idle_end_ns,381089
aracari_lzc,bench_idle_start_ns,207173
aracari_lzc,bench_lanes,4
aracari_lzc,bench_tile_cycles,15428
aracari_lzc,cell_area_um2,358712
aracari_lzc,core_area_um2,2.03399e+06
aracari_lzc,die_area_um2,2.16e+06
aracari_lzc,excepted_endpoints,104
aracari_lzc,exceptions,12
aracari_lzc,hold_slack_ns,0.089086
aracari_lzc,max_delays_ns,8.695
aracari_lzc,period_ns,8.695
aracari_lzc,power_mw,15.3131
aracari_lzc,setup_slack_ns,1.42157
aracari_lzc,synth_cells,13251
aracari_lzc,tile_lane_cycles,61712
aracari_lzc,timed_endpoints,19168
aracari_lzc,wire_length_um,1.3416e+06
