source [file dirname [info script]]/libraries.tcl

set out $::env(FLOW_OUT)
read_db $out/scan_swap.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
# Repair may size scan flops, but never into the falling-edge ones or the flop without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx* SDFL*}

proc step_time {name script} {
  set start [clock milliseconds]
  uplevel 1 $script
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  puts [format "step %s %.1f s" $name $seconds]
  lappend ::step_times $name $seconds
}
set step_times {}

# ISSUE LOOP REGION
# Where the layout's settings give a box, the registers that the issue loop reads or updates are held inside
# it from the first placement on, so that the one-cycle loop keeps short wires whatever the outline
source $::env(FLOW_SETTINGS)
if {[llength $loop_region] == 4} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set region [odb::dbRegion_create [ord::get_db_block] issue_loop]
  odb::dbBox_create $region {*}[lmap value $loop_region {expr {round($value * $dbu)}}]
  set members 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $loop_registers {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "no register matches the loop registers $loop_registers"
  }
  puts "issue loop region $loop_region um holds $members registers"
}

# FIRST PLACEMENT
step_time first_placement {
  global_placement -density 0.6
}

# SPARE CELLS
step_time spares {
  source [file dirname [info script]]/spares.tcl
}

# SCAN CHAINS
step_time scan_stitch {
  source [file dirname [info script]]/scan_stitch.tcl
}

# Repair leaves the spares as placed. The spare flops are released again before the clock tree stage, because
# the tree builder cannot connect a dont_touch sink.
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*_net]

# TIMING-DRIVEN PLACEMENT
step_time global_placement {
  global_placement -timing_driven -density 0.6 -keep_resize_below_overflow 0
}

# REPAIR
step_time repair_design {
  estimate_parasitics -placement
  repair_design
}
step_time detailed_placement {
  detailed_placement
}
step_time repair_timing {
  estimate_parasitics -placement
  repair_timing -setup
  detailed_placement
  improve_placement
  check_placement
}

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $out/place_timing.rpt
report_tns >> $out/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $out/place_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $out/place_timing.rpt
report_design_area >> $out/place_timing.rpt

set block [ord::get_db_block]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match {TAPCELL*} [$master getName]]} {
    incr cells
  }
}
set summary [open $out/place.rpt w]
puts $summary "placed_cells $cells"
foreach {name seconds} $step_times {
  puts $summary "seconds_$name $seconds"
}
close $summary

# STAGE CHECKS
source [file dirname [info script]]/place_checks.tcl

unset_dont_touch [get_cells spare_*_flop_*]
write_db $out/placed.odb
write_def $out/placed.def
write_verilog $out/placed.v
