[vars]
build = "build/cortes_mc"               # -D build=FOLDER judges another build of the same design

[files]
# The placed netlist is the first with the chains and the spare cells. Against the synthesized netlist, equiv
# leaves the spare flops behind clock gates undecided, as they have no counterpart there; the step from the
# RTL to the placed netlist is proved by the project's own equivalence check (make equivalence-placed)
synth = "$build/layout/placed.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"
