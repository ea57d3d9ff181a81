[vars]
build = "build/cortes_mc_2x1"           # the 2:1 derivative's own build folder; -D build=FOLDER judges another build

[files]
# As for the 4.5:1 part: the placed netlist is the first with the chains and the spare cells, and the step from
# the RTL to it is proved by the project's own equivalence check (make equivalence-placed LAYOUT=cortes_mc_2x1)
synth = "$build/layout/placed.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"
