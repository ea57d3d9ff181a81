include = "signoff/cortes_mc.limits.toml"
design = "design.json"

[files]
synth = "build/cortes_mc/synth/cortes_mc.v"
def = "build/cortes_mc/layout/final.def"
gds = "build/cortes_mc/layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cortes_mc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cortes_mc_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the nine chains are stitched after a first placement"
