source [file dirname [info script]]/metal_change.tcl

# REFERENCE NETLIST
# The released placed netlist with the change's spare connections: the first netlist with the chains and the
# spares, which sign-off's equivalence reads for the ECO layout
set out $::env(FLOW_OUT)
read_db $::env(ECO_BASE)/placed.odb
set change [apply_change [read_change_table $::env(ECO_CHANGE)] $::env(ECO_USED_SPARES)]
foreach pin [dict get $change pins] {
  puts "reference: [join $pin { }]"
}
write_verilog $out/reference.v
