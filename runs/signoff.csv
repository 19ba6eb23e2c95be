name,figure,value
rast_tile,bench_load_end_ns,1123.1
rast_tile,bench_load_start_ns,115.0
rast_tile,bench_throughput_pct,99.25
rast_tile,cell_area_um2,1923.0291
rast_tile,core_area_um2,3181.29768
rast_tile,die_area_um2,3493.16388
rast_tile,excepted_endpoints,0
rast_tile,exceptions,4
rast_tile,hold_slack_ns,0.011188
rast_tile,period_ns,0.943
rast_tile,power_mw,1.2275540788811088
rast_tile,setup_slack_ns,0.028071
rast_tile,synth_cells,11263
rast_tile,timed_endpoints,8464
rast_tile,wire_length_um,53439.891
