[vars]
build = "build/cortes_mc_2x1"           # the 2:1 derivative's own build folder; -D build=FOLDER judges another build

[files]
# As for the 4.5:1 part: the placed netlist is the first with the chains and the spare cells, and the step from
# the RTL to it is proved by the project's own equivalence check (make equivalence-placed LAYOUT=cortes_mc_2x1)
synth = "$build/layout/placed.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

# POWER
# The derivative's supply pins: twelve pairs of M7 straps at the 4.5:1 part's pitch (21.6 um from 2.0 um in),
# which the SoC grid reaches through two via arrays each, at a quarter and three quarters of the die height
# (32.4 and 97.2 um), where its horizontal straps cross the block
[power]
sources.VDD = [["M7", 4.168, 32.4], ["M7", 4.168, 97.2], ["M7", 25.768, 32.4], ["M7", 25.768, 97.2], ["M7", 47.368, 32.4], ["M7", 47.368, 97.2], ["M7", 68.968, 32.4], ["M7", 68.968, 97.2], ["M7", 90.568, 32.4], ["M7", 90.568, 97.2], ["M7", 112.168, 32.4], ["M7", 112.168, 97.2], ["M7", 133.768, 32.4], ["M7", 133.768, 97.2], ["M7", 155.368, 32.4], ["M7", 155.368, 97.2], ["M7", 176.968, 32.4], ["M7", 176.968, 97.2], ["M7", 198.568, 32.4], ["M7", 198.568, 97.2], ["M7", 220.168, 32.4], ["M7", 220.168, 97.2], ["M7", 241.768, 32.4], ["M7", 241.768, 97.2]]
sources.VSS = [["M7", 3.08, 32.4], ["M7", 3.08, 97.2], ["M7", 24.68, 32.4], ["M7", 24.68, 97.2], ["M7", 46.28, 32.4], ["M7", 46.28, 97.2], ["M7", 67.88, 32.4], ["M7", 67.88, 97.2], ["M7", 89.48, 32.4], ["M7", 89.48, 97.2], ["M7", 111.08, 32.4], ["M7", 111.08, 97.2], ["M7", 132.68, 32.4], ["M7", 132.68, 97.2], ["M7", 154.28, 32.4], ["M7", 154.28, 97.2], ["M7", 175.88, 32.4], ["M7", 175.88, 97.2], ["M7", 197.48, 32.4], ["M7", 197.48, 97.2], ["M7", 219.08, 32.4], ["M7", 219.08, 97.2], ["M7", 240.68, 32.4], ["M7", 240.68, 97.2]]
