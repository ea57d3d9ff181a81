# A METAL-ONLY CHANGE ON THE RELEASED LAYOUT
# A change is made with the released spares, in wires and vias alone. Its reference netlist is the released
# placed netlist with the same spare connections (make eco-reference), which the project's own equivalence
# check proves equal to the patched RTL (make eco-equivalence).
[vars]
build = "build/cortes_mc_eco"
start = "build/cortes_mc"

[files]
synth = "$build/layout/reference.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

[frozen]
start = "$start/layout/final.def"
keep = ["ports", "base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only change keeps the released layout's base layers, whose masks are already made"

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
