name,figure,value
check_tile,bench_tile_latency,20
check_tile,cell_area_um2,2297.52
check_tile,core_area_um2,4699.72
check_tile,die_area_um2,5002.4
check_tile,excepted_endpoints,0
check_tile,exceptions,1
check_tile,hold_slack_ns,0.011389
check_tile,period_ns,1
check_tile,power_mw,5.64402
check_tile,setup_slack_ns,0.113027
check_tile,synth_cells,14206
check_tile,timed_endpoints,10989
check_tile,wire_length_um,69498.7
