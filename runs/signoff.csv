name,figure,value
cortes_mc,bench_lanes,3
cortes_mc,bench_large_block_cycles,247
cortes_mc,bench_small_block_cycles,68.83
cortes_mc,cell_area_um2,9327.25
cortes_mc,core_area_um2,34114.9
cortes_mc,die_area_um2,35159
cortes_mc,excepted_endpoints,316
cortes_mc,exceptions,16
cortes_mc,hold_slack_ns,0.004344
cortes_mc,large_block_cycles_at_4_lanes,185.25
cortes_mc,max_delays_ns,0.909
cortes_mc,period_ns,0.909
cortes_mc,power_mw,50.2741
cortes_mc,setup_slack_ns,0.004713
cortes_mc,synth_cells,48953
cortes_mc,timed_endpoints,55875
cortes_mc,wire_length_um,426662
