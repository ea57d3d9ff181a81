# RELEASE 2.2, A METAL-ONLY CHANGE ON RELEASE 2.1
# The counters' change is made with 2.1's spares, in wires and vias alone. Its reference netlist is 2.1's
# placed netlist with the same spare connections (make eco-reference), which the project's own equivalence
# check proves equal to the patched RTL (make eco-equivalence).
[vars]
build = "build/cortes_mc_2_2"
start = "build/cortes_mc"

[files]
synth = "$build/layout/reference.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

[frozen]
start = "$start/layout/final.def"
keep = ["ports", "base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 2.2 changes only metal and via layers of release 2.1's layout, whose base layers are on masks already made"

# No cell may be added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
