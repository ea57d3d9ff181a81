include = ["signoff/cortes_mc.limits.toml", "signoff/cortes_mc_block.toml", "signoff/cortes_mc_eco_layout.toml"]
design = "eco/design.json"
name = "cortes_mc"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cortes_mc_func.sdc"]
vars = { CORE_GRADE = "1.1" }

[[mode]]
name = "shift"
sdc = ["constraints/cortes_mc_shift.sdc"]

# GOALS AT 1.1 GHZ
# Release 1.1's power and area targets, kept for every later release at this grade
[[goal]]
figure = "power_mw"                     # sustained workload
max = 65.0

[[goal]]
figure = "placed_cells"
max = 60000
