source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/eco_common.tcl

set out $::env(FLOW_OUT)
read_db $out/eco_insert.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $out/flow.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set nets_file [open $out/eco_nets.txt]
set touched {}
set cleared {}
foreach line [split [string trim [read $nets_file]] \n] {
  lassign $line name how
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "$name, listed in $out/eco_nets.txt, is not in the database"
  }
  dict set touched $name $net
  if {$how eq "clear"} {
    lappend cleared $net
  }
}
close $nets_file

# INCREMENTAL ROUTES
# Only the nets that the change touched are routed. Those that lost a pin lose their wires, those that only
# gained one are extended, and all others are held. Every other net's wires are still compared before and
# after.
set before [wire_prints]
set_routing_layers -signal M2-M7 -clock M4-M7
step_time eco_global_route {
  global_route -start_incremental
  foreach net $cleared {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
}
set movable {}
set cells_file [open $out/eco_cells.txt]
foreach line [split [string trim [read $cells_file]] \n] {
  if {[lindex $line 1] eq "added"} {
    lappend movable [$block findInst [lindex $line 0]]
  }
}
close $cells_file
set ::eco_left_out [read_fillers $out/eco_fillers.txt]
step_time eco_detailed_route {
  set markers [route_touched $touched $movable $out/eco_route_drc.rpt $::eco_left_out]
}

# ANTENNAS
set antenna_nets [check_antennas -report_file $out/eco_route_antenna.rpt]
if {$antenna_nets > 0} {
  step_time eco_antenna_repair {
    repair_antennas -jumper_only
    set markers [route_touched $touched $movable $out/eco_route_drc.rpt $::eco_left_out]
  }
  set antenna_nets [check_antennas -report_file $out/eco_route_antenna.rpt]
}

set after [wire_prints]
set moved [changed_wires $before $after $touched]
set unrouted [unwired_nets]

# LOCAL FILL
# Fillers went only where new cells stand, so once those that were taken out in vain are back, the only gaps
# left are beside the new cells
step_time eco_fill {
  restore_left_out $out/eco_route_fillers.txt
  filler_placement -prefix ECO_FILLER_ $::eco_fillers
  global_connect
}
check_placement

write_db $out/eco_route.odb

# Extraction refuses a layout where a net's wires miss one of its pins (RCX-0577), which the rule check
# does not mark
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set summary [open $out/eco_route.rpt w]
puts $summary "nets_routed [dict size $touched]"
puts $summary "nets_unrouted [llength $unrouted]"
puts $summary "untouched_nets_rerouted [llength $moved]"
puts $summary "router_drc_markers [llength $markers]"
puts $summary "antenna_nets $antenna_nets"
foreach name $unrouted {
  puts $summary "unrouted $name"
}
foreach name $moved {
  puts $summary "rerouted_untouched $name"
}
close $summary
if {[llength $unrouted]} {
  error "nets left without wires: $unrouted"
}
