name,figure,value
rast_tile,bench_load_end_ns,1123.1
rast_tile,bench_load_start_ns,115
rast_tile,bench_throughput_pct,99.25
rast_tile,cell_area_um2,1891.16
rast_tile,core_area_um2,3087.58
rast_tile,die_area_um2,3394.92
rast_tile,excepted_endpoints,0
rast_tile,exceptions,4
rast_tile,hold_slack_ns,0.006725
rast_tile,period_ns,0.943
rast_tile,power_mw,1.23265
rast_tile,setup_slack_ns,0.025683
rast_tile,synth_cells,10580
rast_tile,timed_endpoints,8464
rast_tile,wire_length_um,53084.1
