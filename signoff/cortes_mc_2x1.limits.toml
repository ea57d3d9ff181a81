# CORTES-MC derivative for the 2:1 slot, the specification's limits. Same block, clock, ports, ring and scan as the
# 4.5:1 part at 1.1 GHz; only the outline differs.
kind = "block"
kit = "asap7"
cells = 100000                  # a ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3.0               # per rail, counting 3 mW for each SRAM

[routing]
top_layer = "M7"                # signals on M1 to M7

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_64x256 = 3.0, fakeram_256x64 = 3.0 }

[timing]
max_delay_ns = 0.909            # crossings and asynchronous inputs, one core period at most

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909               # 1.1 GHz
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0                 # 200 MHz
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.3]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.455]         # distant motion-vector unit
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 0.364]         # adjacent reference cache
output_ns = [0.0, 0.364]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "pred_*"
modes = ["func"]
input_ns = [0.0, 0.410]         # reconstruction
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.0]           # against ring_clk
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.455]         # test ports, clocks and resets
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# PORTS, SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT, FROM THE WORKLOAD RUN
[[goal]]
figure = "bench_small_block_cycles"     # back-to-back 4x8 and 8x4 bi-predicted luma blocks
max = 72

[[goal]]
figure = "bench_lanes"                  # the sizing parameter
min = 3
max = 6

[[goal]]
figure = "large_block_cycles_at_4_lanes"   # 16x16 bi-predicted luma, scaling inversely with lanes
value = "bench_large_block_cycles * bench_lanes / 4"
max = 190

# OUTLINE, THE 2:1 SLOT
[[goal]]
figure = "die_area_um2"                 # 259.254 x 129.600 um at 53% starting utilization of release 3.0's netlist
max = 33614

[[goal]]
figure = "die_width_um"                 # 4,761 sites and 1.08 um margins, within two sites
min = 259.14
max = 259.37

[[goal]]
figure = "die_height_um"                # 472 rows and 1.08 um margins
min = 129.59
max = 129.61
