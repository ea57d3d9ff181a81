source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/timing_report.tcl
source [file dirname [info script]]/metal_change.tcl

set out $::env(FLOW_OUT)
set base $::env(ECO_BASE)
read_db $base/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $base/flow.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

proc step_time {name script} {
  set start [clock milliseconds]
  uplevel 1 $script
  puts [format "step %s %.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Every signal net's wire, opcode by opcode, to find what the route changed
proc wire_prints {} {
  set prints {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    set print {}
    if {$wire ne "NULL"} {
      set entries [$wire length]
      for {set index 0} {$index < $entries} {incr index} {
        append print [$wire getOpcode $index] , [$wire getData $index] " "
      }
    }
    dict set prints [$net getName] $print
  }
  return $prints
}

# HELD WIRES
# The detailed router reroutes what it finds in regular wiring, so every net outside the change has its wires
# copied into special wiring for the route, which the router takes as fixed shapes, and given back after it
proc hold_wires {routing} {
  set shape [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $routing [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $special]
  }
  return $held
}

proc release_wires {held} {
  foreach entry $held {
    lassign $entry net wire special
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
  }
}

proc route_changed {routing report} {
  set held [hold_wires $routing]
  set failed [catch {detailed_route -output_drc $report -verbose 1} message]
  release_wires $held
  if {$failed} {
    error $message
  }
}

proc drc_markers {report} {
  set markers 0
  if {[file exists $report]} {
    set handle [open $report]
    foreach line [split [read $handle] \n] {
      if {[string match {violation type*} $line]} {
        incr markers
      }
    }
    close $handle
  }
  return $markers
}

# CELLS BEFORE
# Every instance with its master, place and orientation, fill and taps included
proc cell_prints {} {
  set prints {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set prints [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $prints
}
set cells_before [cell_prints]
set wires_before [wire_prints]

# CONNECTIONS AND INCREMENTAL ROUTES
# The nets whose pins change lose their wires and are routed again. Other wires are held, in the global route
# as used capacity and in the detailed route as fixed shapes. The change keeps to M2 to M5, which the
# plan gives as its masks.
set_routing_layers -signal M2-M5 -clock M4-M7
step_time eco_global_route {
  global_route -start_incremental
  set change [apply_change [read_change_table $::env(ECO_CHANGE)] $::env(ECO_USED_SPARES)]
  set routing {}
  foreach name [dict get $change touched] {
    set net [$block findNet $name]
    dict set routing $name $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
}
foreach pin [dict get $change pins] {
  puts "eco: [join $pin { }]"
}
step_time eco_detailed_route {
  route_changed $routing $out/eco_drc.rpt
}

# ANTENNAS
# Jumpers change layers on the touched nets alone
set antenna_nets [check_antennas -report_file $out/eco_antenna.rpt]
if {$antenna_nets > 0} {
  step_time eco_antenna_repair {
    repair_antennas -jumper_only
    route_changed $routing $out/eco_drc.rpt
  }
  set antenna_nets [check_antennas -report_file $out/eco_antenna.rpt]
}

# WHAT CHANGED
set cells_after [cell_prints]
set cells_changed {}
dict for {name print} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $print} {
    lappend cells_changed $name
  }
}
foreach name [dict keys $cells_after] {
  if {![dict exists $cells_before $name]} {
    lappend cells_changed $name
  }
}
set wires_after [wire_prints]
set rerouted {}
set other_rerouted {}
set unrouted {}
dict for {name print} $wires_after {
  if {$print eq ""} {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend unrouted $name
    }
  }
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $print} {
    lappend rerouted $name
    if {![dict exists $routing $name]} {
      lappend other_rerouted $name
    }
  }
}

# FINAL VIEWS
# The database and the DEF are written ahead of extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
set fillers {}
foreach flavor {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $out/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
write_timing_report $out/final_timing.rpt $out/final.rpt

# RECORD
# Each changed net with its routed length, and each used spare's farthest pin on its nets in a straight line
set record [open $out/eco.rpt w]
puts $record "cells_changed [llength $cells_changed]"
puts $record "nets_changed [llength [dict keys $routing]]"
puts $record "nets_rerouted [llength $rerouted]"
puts $record "other_nets_rerouted [llength $other_rerouted]"
puts $record "nets_unrouted [llength $unrouted]"
puts $record "router_drc_markers [drc_markers $out/eco_drc.rpt]"
puts $record "antenna_nets $antenna_nets"
foreach name $cells_changed {
  puts $record "cell_changed $name"
}
foreach name $other_rerouted {
  puts $record "other_net_rerouted $name"
}
foreach name $unrouted {
  puts $record "net_unrouted $name"
}
foreach pin [dict get $change pins] {
  puts $record "pin [join $pin { }]"
}
foreach name [lsort [dict keys $routing]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
  puts $record [format "net %s routed_um %.2f pins %d" $name $length [llength [$net getITerms]]]
}
dict for {spare entry} [read_used_spares $::env(ECO_USED_SPARES)] {
  set inst [$block findInst $spare]
  lassign [$inst getOrigin] sx sy
  set farthest 0.0
  set manhattan 0.0
  set at ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match "spare_*_tie*_net" [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [[$other getInst] getOrigin] x y
      set distance [expr {hypot($x - $sx, $y - $sy) / $dbu}]
      if {$distance > $farthest} {
        set farthest $distance
        set manhattan [expr {(abs($x - $sx) + abs($y - $sy)) / double($dbu)}]
        set at [[$other getInst] getName]/[[$other getMTerm] getName]
      }
    }
  }
  puts $record [format "spare %s farthest_pin_um %.2f manhattan_um %.2f at %s" $spare $farthest $manhattan $at]
}
close $record

if {[llength $cells_changed] || [llength $unrouted]} {
  error "eco: [llength $cells_changed] cells changed, [llength $unrouted] nets left without wires ($out/eco.rpt)"
}
