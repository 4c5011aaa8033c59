name,figure,value
check_tile,bench_tile_latency,20
check_tile,cell_area_um2,2170.9
check_tile,core_area_um2,4228.71
check_tile,die_area_um2,4516.11
check_tile,excepted_endpoints,0
check_tile,exceptions,1
check_tile,hold_slack_ns,0.012482
check_tile,period_ns,1
check_tile,power_mw,5.64957
check_tile,setup_slack_ns,0.078742
check_tile,synth_cells,14206
check_tile,timed_endpoints,10989
check_tile,wire_length_um,74944.8
cranefly_fec,bench_frame_cycles,3072
cranefly_fec,bench_framer_latency,2
cranefly_fec,cell_area_um2,2646.28
cranefly_fec,core_area_um2,63423.7
cranefly_fec,die_area_um2,63996.8
cranefly_fec,excepted_endpoints,344
cranefly_fec,exceptions,30
cranefly_fec,hold_slack_ns,0.007311
cranefly_fec,max_delays_ns,1
cranefly_fec,period_ns,1
cranefly_fec,power_mw,117.355
cranefly_fec,setup_slack_ns,0.022925
cranefly_fec,synth_cells,13505
cranefly_fec,timed_endpoints,15053
cranefly_fec,wire_length_um,488310
