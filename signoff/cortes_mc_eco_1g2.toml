include = ["signoff/cortes_mc_1g2.limits.toml", "signoff/cortes_mc_block.toml", "signoff/cortes_mc_eco_layout.toml"]
design = "eco/design_1g2.json"
name = "cortes_mc_1g2"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cortes_mc_func.sdc"]
vars = { CORE_GRADE = "1.2" }

[[mode]]
name = "shift"
sdc = ["constraints/cortes_mc_shift.sdc"]

# GOALS AT 1.2 GHZ
# The 1.1 GHz power target scaled by the clock, 65.0 mW x 1.2 / 1.1
[[goal]]
figure = "power_mw"                     # sustained workload
max = 71.0

[[goal]]
figure = "placed_cells"
max = 60000
