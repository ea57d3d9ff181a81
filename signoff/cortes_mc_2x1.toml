# The 2:1 derivative: release 3.0's RTL, bench and synthesized netlist in the 2:1 outline at 1.1 GHz, with its
# own layout (specification, section Derivative for a 2:1 slot)
include = ["signoff/cortes_mc_2x1.limits.toml", "signoff/cortes_mc_block.toml", "signoff/cortes_mc_2x1_layout.toml"]
design = "design.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cortes_mc_func.sdc"]
vars = { CORE_GRADE = "1.1" }

[[mode]]
name = "shift"
sdc = ["constraints/cortes_mc_shift.sdc"]

# GOALS AT 1.1 GHZ
# The project's power and area targets at this grade, as for the 4.5:1 part
[[goal]]
figure = "power_mw"                     # sustained workload
max = 65.0

[[goal]]
figure = "placed_cells"
max = 60000
