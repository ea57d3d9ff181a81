name,figure,value
cortes_mc,bench_lanes,3
cortes_mc,bench_large_block_cycles,247
cortes_mc,bench_small_block_cycles,68.83
cortes_mc,cell_area_um2,9578.58
cortes_mc,core_area_um2,34114.9
cortes_mc,die_area_um2,35159
cortes_mc,excepted_endpoints,320
cortes_mc,exceptions,16
cortes_mc,hold_slack_ns,0.013248
cortes_mc,large_block_cycles_at_4_lanes,185.25
cortes_mc,max_delays_ns,1.7423
cortes_mc,period_ns,0.909
cortes_mc,power_mw,50.898
cortes_mc,setup_slack_ns,0.088591
cortes_mc,synth_cells,51578
cortes_mc,timed_endpoints,56105
cortes_mc,wire_length_um,448791
cortes_mc_1g2,bench_lanes,3
cortes_mc_1g2,bench_large_block_cycles,247
cortes_mc_1g2,bench_small_block_cycles,68.83
cortes_mc_1g2,cell_area_um2,9578.58
cortes_mc_1g2,core_area_um2,34114.9
cortes_mc_1g2,die_area_um2,35159
cortes_mc_1g2,excepted_endpoints,320
cortes_mc_1g2,exceptions,16
cortes_mc_1g2,hold_slack_ns,0.013248
cortes_mc_1g2,large_block_cycles_at_4_lanes,185.25
cortes_mc_1g2,max_delays_ns,0.8333
cortes_mc_1g2,period_ns,0.8333
cortes_mc_1g2,power_mw,55.579
cortes_mc_1g2,setup_slack_ns,0.015191
cortes_mc_1g2,synth_cells,51578
cortes_mc_1g2,timed_endpoints,56105
cortes_mc_1g2,wire_length_um,448791
cortes_mc_2x1,bench_lanes,3
cortes_mc_2x1,bench_large_block_cycles,247
cortes_mc_2x1,bench_small_block_cycles,68.83
cortes_mc_2x1,cell_area_um2,9552.73
cortes_mc_2x1,core_area_um2,32764.1
cortes_mc_2x1,die_area_um2,33599.3
cortes_mc_2x1,excepted_endpoints,320
cortes_mc_2x1,exceptions,16
cortes_mc_2x1,hold_slack_ns,0.01283
cortes_mc_2x1,large_block_cycles_at_4_lanes,185.25
cortes_mc_2x1,max_delays_ns,1.7423
cortes_mc_2x1,period_ns,0.909
cortes_mc_2x1,power_mw,52.2096
cortes_mc_2x1,setup_slack_ns,0.095727
cortes_mc_2x1,synth_cells,51163
cortes_mc_2x1,timed_endpoints,56079
cortes_mc_2x1,wire_length_um,433711
