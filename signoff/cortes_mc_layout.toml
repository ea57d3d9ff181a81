[vars]
build = "build/cortes_mc"               # -D build=FOLDER judges another build of the same design

[files]
# The placed netlist is the first with the chains and the spare cells. Against the synthesized netlist, equiv
# leaves the spare flops behind clock gates undecided, as they have no counterpart there; the step from the
# RTL to the placed netlist is proved by the project's own equivalence check (make equivalence-placed)
synth = "$build/layout/placed.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

# POWER
# The 4.5:1 part's supply pins: the SoC grid reaches each M7 strap, the block's supply pins, through two via
# arrays, at a quarter and three quarters of the die height, where its horizontal straps cross the block
[power]
sources.VDD = [["M7", 4.168, 22.32], ["M7", 4.168, 67.04], ["M7", 25.768, 22.32], ["M7", 25.768, 67.04], ["M7", 47.368, 22.32], ["M7", 47.368, 67.04], ["M7", 68.968, 22.32], ["M7", 68.968, 67.04], ["M7", 90.568, 22.32], ["M7", 90.568, 67.04], ["M7", 112.168, 22.32], ["M7", 112.168, 67.04], ["M7", 133.768, 22.32], ["M7", 133.768, 67.04], ["M7", 155.368, 22.32], ["M7", 155.368, 67.04], ["M7", 176.968, 22.32], ["M7", 176.968, 67.04], ["M7", 198.568, 22.32], ["M7", 198.568, 67.04], ["M7", 220.168, 22.32], ["M7", 220.168, 67.04], ["M7", 241.768, 22.32], ["M7", 241.768, 67.04], ["M7", 263.368, 22.32], ["M7", 263.368, 67.04], ["M7", 284.968, 22.32], ["M7", 284.968, 67.04], ["M7", 306.568, 22.32], ["M7", 306.568, 67.04], ["M7", 328.168, 22.32], ["M7", 328.168, 67.04], ["M7", 349.768, 22.32], ["M7", 349.768, 67.04], ["M7", 371.368, 22.32], ["M7", 371.368, 67.04], ["M7", 392.968, 22.32], ["M7", 392.968, 67.04]]
sources.VSS = [["M7", 3.08, 22.32], ["M7", 3.08, 67.04], ["M7", 24.68, 22.32], ["M7", 24.68, 67.04], ["M7", 46.28, 22.32], ["M7", 46.28, 67.04], ["M7", 67.88, 22.32], ["M7", 67.88, 67.04], ["M7", 89.48, 22.32], ["M7", 89.48, 67.04], ["M7", 111.08, 22.32], ["M7", 111.08, 67.04], ["M7", 132.68, 22.32], ["M7", 132.68, 67.04], ["M7", 154.28, 22.32], ["M7", 154.28, 67.04], ["M7", 175.88, 22.32], ["M7", 175.88, 67.04], ["M7", 197.48, 22.32], ["M7", 197.48, 67.04], ["M7", 219.08, 22.32], ["M7", 219.08, 67.04], ["M7", 240.68, 22.32], ["M7", 240.68, 67.04], ["M7", 262.28, 22.32], ["M7", 262.28, 67.04], ["M7", 283.88, 22.32], ["M7", 283.88, 67.04], ["M7", 305.48, 22.32], ["M7", 305.48, 67.04], ["M7", 327.08, 22.32], ["M7", 327.08, 67.04], ["M7", 348.68, 22.32], ["M7", 348.68, 67.04], ["M7", 370.28, 22.32], ["M7", 370.28, 67.04], ["M7", 391.88, 22.32], ["M7", 391.88, 67.04]]
