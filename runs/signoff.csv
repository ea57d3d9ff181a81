name,figure,value
cortes_mc,bench_lanes,3
cortes_mc,bench_large_block_cycles,247
cortes_mc,bench_small_block_cycles,68.83
cortes_mc,cell_area_um2,9268.84
cortes_mc,core_area_um2,34114.9
cortes_mc,die_area_um2,35159
cortes_mc,excepted_endpoints,252
cortes_mc,exceptions,16
cortes_mc,hold_slack_ns,0.008768
cortes_mc,large_block_cycles_at_4_lanes,185.25
cortes_mc,max_delays_ns,0.909
cortes_mc,period_ns,0.909
cortes_mc,power_mw,50.1799
cortes_mc,setup_slack_ns,0.017521
cortes_mc,synth_cells,47543
cortes_mc,timed_endpoints,55563
cortes_mc,wire_length_um,414698
