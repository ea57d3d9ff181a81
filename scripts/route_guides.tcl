source [file dirname [file dirname [info script]]]/flow/corners.tcl
read_db $::env(GUIDES_LAYOUT)

# GLOBAL ROUTE OF THE CLOCK TREE STAGE
# The same layers as the routing stage, before its repair, so that the guides show the demand it started from
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -guide_file $::env(GUIDES_FILE) -verbose
