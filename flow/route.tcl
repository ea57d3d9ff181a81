source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/timing_report.tcl

set out $::env(FLOW_OUT)
read_db $out/cts.odb
set ::clock_tree_built 1
read_sdc $out/flow.sdc
flow_derates estimated
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx* SDFL*}

proc step_time {name script} {
  set start [clock milliseconds]
  uplevel 1 $script
  puts [format "step %s %.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# GLOBAL ROUTE
# Signals use M2 to M7, and M8 and M9 carry supply only. M1 is left to the cells' own pins, because a router
# jog on M1 across a pin widens the metal around the pin's V0, which the kit's rule V0.M1.AUX.3 forbids.
set_routing_layers -signal M2-M7 -clock M4-M7
step_time global_route {
  if {[catch {global_route -verbose -congestion_report_file $out/congestion.rpt} message]} {
    puts "global routing left overflow, see $out/congestion.rpt: $message"
    exit 1
  }
}

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
write_timing_report $out/global_route_timing.rpt $out/global_route_before_repair.rpt
step_time global_route_repair {
  global_route -start_incremental
  repair_design
  repair_timing -setup
  unset_dont_use {HB*xp67_ASAP7_75t_*}
  unset_dont_touch [get_cells spare_*_flop_*]
  repair_timing -hold -hold_margin 10
  set_dont_use {HB*xp67_ASAP7_75t_*}
  set_dont_touch [get_cells spare_*_flop_*]
  detailed_placement
  global_route -end_incremental
}
estimate_parasitics -global_routing
write_timing_report $out/global_route_timing.rpt $out/global_route.rpt
write_db $out/global_route.odb

# A layout that misses setup by over 2% of the period at global route is not worth a detailed route.
# ROUTE_ANY_SLACK routes it all the same, for a baseline that records where the time goes.
set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set period [expr {[[sta::find_clock core_clk] period] * 1e12}]
if {$wns < -0.02 * $period && ![info exists ::env(ROUTE_ANY_SLACK)]} {
  puts [format "setup misses by %.1f ps at global route; detailed routing is left out" $wns]
  exit 1
}

# DETAILED ROUTE
step_time detailed_route {
  detailed_route -output_drc $out/route_drc.rpt -verbose 1
}

# ANTENNAS
set antenna_nets [check_antennas -report_file $out/antenna.rpt]
if {$antenna_nets > 0} {
  step_time antenna_repair {
    repair_antennas -jumper_only
    detailed_route -output_drc $out/route_drc.rpt -verbose 1
  }
  set antenna_nets [check_antennas -report_file $out/antenna.rpt]
}

# ROUTED DATABASE
# Repair on extracted wires, fill and the final views follow in the ECO stage
write_db $out/routed.odb
write_def $out/routed.def

set drc_markers 0
if {[file exists $out/route_drc.rpt]} {
  set drc_report [open $out/route_drc.rpt]
  foreach line [split [read $drc_report] \n] {
    if {[string match {violation type*} $line]} {
      incr drc_markers
    }
  }
  close $drc_report
}
set summary [open $out/routed.rpt w]
puts $summary "router_drc_markers $drc_markers"
puts $summary "antenna_nets $antenna_nets"
close $summary
