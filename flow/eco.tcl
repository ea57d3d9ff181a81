source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/timing_report.tcl

set out $::env(FLOW_OUT)
read_db $out/routed.odb
set block [ord::get_db_block]
source $::env(FLOW_SETTINGS)

# CONSTRAINTS OF BOTH MODES
# The slow and fast scenes time the flow's functional constraints, with scan_en free as the tree stage
# wrote them. Shift mode gets scenes of its own at both corners.
set ::clock_tree_built 1
read_sdc -mode func $out/flow.sdc
read_sdc -mode shift [file join [file dirname $::env(FLOW_SDC)] cortes_mc_shift.sdc]
foreach {corner process} {slow SS fast FF} {
  set libraries [concat [lmap library [get_libs *_${process}_*] {get_name $library}] $sram_masters]
  define_scene ${corner}_shift -mode shift -liberty $libraries
}
set scenes {func_SS slow func_FF fast shift_SS slow_shift shift_FF fast_shift}
foreach mode {shift func} {
  set_mode $mode
  flow_derates extracted
}

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx* SDFL*}

proc step_time {name script} {
  set start [clock milliseconds]
  uplevel 1 $script
  puts [format "step %s %.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Returns the figures of the report as a dict: slack of each mode and corner, then limit violations
proc eco_figures {} {
  set figures {}
  foreach {name scene} $::scenes {
    dict set figures setup_wns_${name}_ps [format %.1f [worst_slack -max -scene $scene]]
    dict set figures setup_tns_${name}_ps [format %.1f [total_negative_slack -max -scene $scene]]
    dict set figures hold_wns_${name}_ps [format %.1f [worst_slack -min -scene $scene]]
    dict set figures hold_tns_${name}_ps [format %.1f [total_negative_slack -min -scene $scene]]
  }
  dict set figures max_slew_violations [sta::max_slew_violation_count]
  dict set figures max_capacitance_violations [sta::max_capacitance_violation_count]
  dict set figures max_fanout_violations [sta::max_fanout_violation_count]
  return $figures
}

# Returns whether setup, hold and the limits fail, in any mode and at any corner, hold under hold_limit
proc failing {{hold_limit 0}} {
  set setup [expr {[worst_slack -max] < 0}]
  set hold [expr {[worst_slack -min] < $hold_limit}]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count] > 0}]
  list $setup $hold $limits
}

# Cells by name, with their master and location, fillers and taps aside
proc cell_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller] && ![string match {TAPCELL*} [$master getName]]} {
      dict set cells [$inst getName] [list [$master getName] [$inst getLocation]]
    }
  }
  return $cells
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

# Signal nets by name, with their pins and the length and size of their wires
proc net_snapshot {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    set shape [expr {$wire eq "NULL" ? {} : [list [$wire getLength] [$wire length]]}]
    dict set nets [$net getName] [list [net_pins $net] $shape]
  }
  return $nets
}

# TIMING ON EXTRACTED WIRES
# A filled database is taken as well, so that the stage can run again on a final layout
remove_fillers
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set before [eco_figures]
set hold_margin 10
lassign [failing $hold_margin] setup_failing hold_failing limits_failing
report_checks -path_delay max -scenes {slow slow_shift} -group_path_count 1 -fields {fanout capacitance slew} -digits 1 \
  > $out/eco_timing.rpt
report_checks -path_delay min -scenes {fast fast_shift} -group_path_count 1 -fields {fanout capacitance slew} -digits 1 \
  >> $out/eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $out/eco_timing.rpt

set cells_before [cell_snapshot $block]
set nets_before [net_snapshot $block]

# SRAM CLOCK TRIM ON EXTRACTED WIRES
# Where the layout's settings give a window (sram_route_window, in ps), an SRAM clock that routing left further
# than that from its target at SS or at FF gets the size of its tap buffer chosen again on the extracted wires,
# among the tree stage's buffer sizes: the size whose larger error of the two corners is least, if that beats
# the routed one. The repair below then legalises the buffer and routes its nets again.
set trimmed 0
if {[info exists sram_route_window] && $sram_route_window ne ""} {
  proc clock_arrival {pin scene} {
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 3 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no rising core_clk edge at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
  }
  proc sram_errors {clock_pin registers} {
    lmap scene {slow fast} {
      set sum 0.0
      foreach register $registers {
        set sum [expr {$sum + [clock_arrival $register $scene]}]
      }
      expr {[clock_arrival $clock_pin $scene] - $sum / [llength $registers] - [dict get $::sram_target $scene]}
    }
  }
  set register_clock_pins {}
  foreach clock_pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    dict set register_clock_pins [get_full_name [get_cells -of_objects $clock_pin]] $clock_pin
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    set macro_cell [lindex [lmap cell [get_cells -hierarchical -filter "ref_name == [[$inst getMaster] getName]"] \
      {expr {[get_full_name $cell] eq $name ? $cell : [continue]}}] 0]
    set clock_pin [get_pins -of_objects $macro_cell -filter "name == clk"]
    set registers {}
    foreach start [get_fanin -to [get_pins -of_objects $macro_cell -filter "direction == input && name != clk"] \
        -flat -startpoints_only] {
      set cell [get_full_name [get_cells -of_objects $start]]
      if {[dict exists $register_clock_pins $cell]} {
        lappend registers [dict get $register_clock_pins $cell]
      }
    }
    set registers [lsort -unique $registers]
    # The tap buffer: the clock gate's driver, or the driver of the delay cell that drives the gate
    set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    set buffer [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
    if {[string match {HB*} [[$buffer getMaster] getName]]} {
      set buffer [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
    }
    if {![string match {sram_clkbuf*} [$buffer getName]]} {
      error "$name: no tap buffer found before its clock gate"
    }
    set errors [sram_errors $clock_pin $registers]
    if {max(abs([lindex $errors 0]), abs([lindex $errors 1])) <= $sram_route_window} continue
    set routed_size [string map {_ASAP7_75t_L {}} [[$buffer getMaster] getName]]
    set best [list [expr {max(abs([lindex $errors 0]), abs([lindex $errors 1]))}] $routed_size {*}$errors]
    foreach size {BUFx12f BUFx8 BUFx6f BUFx4f BUFx4 BUFx3 BUFx2} {
      $buffer swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
      lassign [sram_errors $clock_pin $registers] slow_error fast_error
      set worst [expr {max(abs($slow_error), abs($fast_error))}]
      if {$worst < [lindex $best 0] - 0.05} {
        set best [list $worst $size $slow_error $fast_error]
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]_ASAP7_75t_L]
    if {[lindex $best 1] ne $routed_size} {
      set trimmed 1
    }
    puts [format "ECO: SRAM %s routed %+.1f / %+.1f ps from its targets at SS / FF with %s, trimmed to %s: %+.1f / %+.1f ps" \
      $name {*}$errors $routed_size [lindex $best 1] {*}[lrange $best 2 3]]
  }
}

# INCREMENTAL REPAIR
# Only what fails is repaired, hold wherever it keeps less than its margin. Cells that the repair left as they
# were are locked while the new and resized ones are legalised, so that nothing else moves, and the nets whose
# pins changed or moved lose their wires ahead of the incremental routes.
set routed 0
if {$setup_failing || $hold_failing || $limits_failing || $trimmed} {
  puts "ECO: repairing (setup $setup_failing, hold $hold_failing, limits $limits_failing, SRAM clock trim $trimmed)"
  step_time eco_repair {
    global_route -start_incremental
    if {$limits_failing} {
      repair_design
    }
    if {$setup_failing} {
      repair_timing -setup
    }
    # Hold is read again after the setup repair, which can speed up a short path. It gets the margin of the
    # tree and global route stages, which the estimated wires there lose once routed. Hold cells may take
    # setup slack down to 15 ps and no further. At single ends on port paths the flow reads setup up to 6.5 ps
    # kinder than sign-off, and 13.4 ps on a scan input, so sign-off keeps setup slack there too.
    if {$hold_failing || [worst_slack -min] < $hold_margin} {
      unset_dont_use {HB*xp67_ASAP7_75t_*}
      unset_dont_touch [get_cells spare_*_flop_*]
      repair_timing -hold -hold_margin $hold_margin -setup_margin 15
      set_dont_use {HB*xp67_ASAP7_75t_*}
      set_dont_touch [get_cells spare_*_flop_*]
    }

    # Legalise new and resized cells
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
      if {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }

    # Clear touched wires
    set changed_cells {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $cells_before $name] \
          || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        dict set changed_cells $name 1
      }
    }
    set cleared 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      set name [$net getName]
      set pins [net_pins $net]
      set touched [expr {![dict exists $nets_before $name] || [lindex [dict get $nets_before $name] 0] ne $pins}]
      foreach pin $pins {
        if {[dict exists $changed_cells [lindex $pin 0]]} {
          set touched 1
        }
      }
      if {$touched} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
    puts "ECO: wires of $cleared nets cleared for routing"
    global_route -end_incremental
  }

  step_time eco_detailed_route {
    detailed_route -output_drc $out/eco_drc.rpt -verbose 1
  }
  set routed 1
} else {
  puts "ECO: the routed layout meets setup, hold with its margin and the slew, capacitance and fanout limits in both modes"
}

# ANTENNAS
set antenna_nets [check_antennas -report_file $out/eco_antenna.rpt]
if {$antenna_nets > 0} {
  step_time antenna_repair {
    repair_antennas -jumper_only
    detailed_route -output_drc $out/eco_drc.rpt -verbose 1
  }
  set antenna_nets [check_antennas -report_file $out/eco_antenna.rpt]
  set routed 1
}

# CHANGES
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}
set after [eco_figures]

# Count the changes
set cells_after [cell_snapshot $block]
set added 0
set resized 0
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $cell 0]} {
    incr resized
  }
}
set removed 0
foreach name [dict keys $cells_before] {
  if {![dict exists $cells_after $name]} {
    incr removed
  }
}
set rerouted 0
dict for {name net} [net_snapshot $block] {
  if {![dict exists $nets_before $name] || [lindex [dict get $nets_before $name] 1] ne [lindex $net 1]} {
    incr rerouted
  }
}
set changes [expr {$added + $removed + $resized + $rerouted}]
if {$changes == 0} {
  set result unchanged
  puts "ECO: nothing changed, no cell added, removed or resized and no net rerouted"
} else {
  set result repaired
  puts "ECO: $added cells added, $removed removed, $resized resized, $rerouted nets rerouted"
}
if {[lsearch [failing] 1] >= 0} {
  set result failing
  puts "ECO: timing or limits still fail (setup, hold, limits: [failing])"
}

# Each figure with its value before and after the stage, then the changes
set report [open $out/eco.rpt w]
dict for {name value} $before {
  puts $report "$name $value [dict get $after $name]"
}
puts $report "cells_added $added"
puts $report "cells_removed $removed"
puts $report "cells_resized $resized"
puts $report "nets_rerouted $rerouted"
puts $report "eco_result $result"
close $report

# FILL
# Each threshold flavour has its own implant, so its gaps take fillers of the same flavour
set fillers {}
foreach flavor {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement

# FINAL VIEWS
# The database and the DEF are written ahead of extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $out/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
write_timing_report $out/final_timing.rpt $out/final.rpt

# The router's last report is the ECO's own where it routed
set drc_markers 0
set drc_file [expr {$routed ? "$out/eco_drc.rpt" : "$out/route_drc.rpt"}]
if {[file exists $drc_file]} {
  set drc_report [open $drc_file]
  foreach line [split [read $drc_report] \n] {
    if {[string match {violation type*} $line]} {
      incr drc_markers
    }
  }
  close $drc_report
}
set summary [open $out/final.rpt a]
puts $summary "router_drc_markers $drc_markers"
puts $summary "antenna_nets $antenna_nets"
close $summary
