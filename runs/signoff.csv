name,figure,value
cortes_mc,bench_lanes,4
cortes_mc,bench_large_block_cycles,180.9
cortes_mc,bench_small_block_cycles,55
cortes_mc,cell_area_um2,10526.9
cortes_mc,core_area_um2,34759.6
cortes_mc,die_area_um2,35813.6
cortes_mc,excepted_endpoints,252
cortes_mc,exceptions,16
cortes_mc,hold_slack_ns,0.005072
cortes_mc,large_block_cycles_at_4_lanes,180.9
cortes_mc,max_delays_ns,0.909
cortes_mc,period_ns,0.909
cortes_mc,power_mw,71.1729
cortes_mc,setup_slack_ns,0.036334
cortes_mc,synth_cells,61506
cortes_mc,timed_endpoints,52637
cortes_mc,wire_length_um,480427
