name,figure,value
rast_tile,bench_load_end_ns,1079.7
rast_tile,bench_load_start_ns,124.5
rast_tile,bench_throughput_pct,99.22
rast_tile,cell_area_um2,1858.41
rast_tile,core_area_um2,3181.3
rast_tile,die_area_um2,3493.16
rast_tile,excepted_endpoints,0
rast_tile,exceptions,4
rast_tile,hold_slack_ns,0.011539
rast_tile,period_ns,0.943
rast_tile,power_mw,8.66478
rast_tile,setup_slack_ns,0.020563
rast_tile,synth_cells,11361
rast_tile,timed_endpoints,8066
rast_tile,wire_length_um,52378.5
rast_top,bench_load_end_ns,1079.7
rast_top,bench_load_start_ns,124.5
rast_top,bench_throughput_pct,99.22
rast_top,cell_area_um2,10311.3
rast_top,core_area_um2,116742
rast_top,die_area_um2,118227
rast_top,excepted_endpoints,463
rast_top,exceptions,17
rast_top,hold_slack_ns,0.007172
rast_top,max_delays_ns,0.943
rast_top,period_ns,0.943
rast_top,power_mw,199.906
rast_top,setup_slack_ns,0.012323
rast_top,synth_cells,28881
rast_top,timed_endpoints,61339
rast_top,wire_length_um,2.19779e+06
