name,figure,value
rgf_tile,bench_idle_end_ns,13071.9
rgf_tile,bench_idle_start_ns,3073.5
rgf_tile,bench_tile_cycles,6064
rgf_tile,bench_tiles,16
rgf_tile,bench_workload_end_ns,27358.6
rgf_tile,bench_workload_start_ns,3033.5
rgf_tile,cell_area_um2,2345.44
rgf_tile,core_area_um2,4060.7
rgf_tile,die_area_um2,4358.6
rgf_tile,excepted_endpoints,0
rgf_tile,exceptions,2
rgf_tile,hold_slack_ns,0.006661
rgf_tile,period_ns,0.909
rgf_tile,power_mw,7.0991
rgf_tile,setup_slack_ns,0.011496
rgf_tile,synth_cells,15491
rgf_tile,timed_endpoints,7956
rgf_tile,wire_length_um,65543.2
rgf_top,bench_idle_end_ns,13071.9
rgf_top,bench_idle_start_ns,3073.5
rgf_top,bench_tile_cycles,6064
rgf_top,bench_tiles,16
rgf_top,bench_workload_end_ns,27358.6
rgf_top,bench_workload_start_ns,3033.5
rgf_top,cell_area_um2,5199.72
rgf_top,core_area_um2,131087
rgf_top,die_area_um2,131334
rgf_top,excepted_endpoints,440
rgf_top,exceptions,15
rgf_top,hold_slack_ns,0.005043
rgf_top,max_delays_ns,10.909
rgf_top,period_ns,0.909
rgf_top,power_mw,187.811
rgf_top,setup_slack_ns,0.010073
rgf_top,synth_cells,25993
rgf_top,tile_cycles_at_16,6064
rgf_top,timed_endpoints,40512
rgf_top,wire_length_um,691153
