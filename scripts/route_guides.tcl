source [file dirname [file dirname [info script]]]/flow/corners.tcl
read_db $::env(GUIDES_LAYOUT)/cts.odb

# GLOBAL ROUTE OF THE CLOCK TREE STAGE
# As the routing stage starts it, with the same constraints, wire models and layers, before its repair, so that
# the guides show the demand it started from
set ::clock_tree_built 1
read_sdc $::env(GUIDES_LAYOUT)/flow.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -guide_file $::env(GUIDES_FILE) -verbose
