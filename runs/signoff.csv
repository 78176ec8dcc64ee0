name,figure,value
rgf_tile,bench_idle_end_ns,13071.9
rgf_tile,bench_idle_start_ns,3073.5
rgf_tile,bench_tile_cycles,6064
rgf_tile,bench_tiles,16
rgf_tile,bench_workload_end_ns,27358.6
rgf_tile,bench_workload_start_ns,3033.5
rgf_tile,cell_area_um2,2328.59
rgf_tile,core_area_um2,4223.07
rgf_tile,die_area_um2,4536.85
rgf_tile,excepted_endpoints,0
rgf_tile,exceptions,2
rgf_tile,hold_slack_ns,0.006262
rgf_tile,period_ns,0.909
rgf_tile,power_mw,7.03471
rgf_tile,setup_slack_ns,0.027376
rgf_tile,synth_cells,15491
rgf_tile,timed_endpoints,7956
rgf_tile,wire_length_um,64352
