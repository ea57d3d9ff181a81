source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/timing_report.tcl
source [file dirname [info script]]/eco_common.tcl

set out $::env(FLOW_OUT)
read_db $out/eco_route.odb
set block [ord::get_db_block]

# CONSTRAINTS OF BOTH MODES
# As in the closing stage of the full flow: the functional constraints with scan_en free, and shift mode in
# scenes of its own at both corners
set ::clock_tree_built 1
read_sdc -mode func $out/flow.sdc
read_sdc -mode shift [file join [file dirname $::env(FLOW_SDC)] cortes_mc_shift.sdc]
foreach {corner process} {slow SS fast FF} {
  set libraries [concat [lmap library [get_libs *_${process}_*] {get_name $library}] $sram_masters]
  define_scene ${corner}_shift -mode shift -liberty $libraries
}
set scenes {func_SS slow func_FF fast shift_SS slow_shift shift_FF fast_shift}

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx* SDFL*}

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

# Hold counts as failing below the repair's own 2 ps margin, because sign-off times each corner alone and can
# read a few ps less than this session
set hold_margin 2
proc failing {} {
  set setup [expr {[worst_slack -max] < 0}]
  set hold [expr {[worst_slack -min] < $::hold_margin}]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count] > 0}]
  list $setup $hold $limits
}

# Cells by name, with their master and location, fillers and taps aside
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller] && ![string match {TAPCELL*} [$master getName]]} {
      dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set before [eco_figures]
lassign [failing] setup_failing hold_failing limits_failing
report_checks -path_delay max -scenes {slow slow_shift} -group_path_count 1 -fields {fanout capacitance slew} -digits 1 \
  > $out/eco_timing.rpt
report_checks -path_delay min -scenes {fast fast_shift} -group_path_count 1 -fields {fanout capacitance slew} -digits 1 \
  >> $out/eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $out/eco_timing.rpt

# CLOSING REPAIR
# Only what fails is repaired. Release 1.1's cells are dont_touch, and so is every net that only they
# reach, so the repair sizes the change's own cells and adds buffers on the nets that the change touched.
# Sizing a cell of release 1.1 would move it or reach under wires routed over its old neighbours (a
# sized-up flop shorted an M2 wire, and a sized-up inverter was legalised one row away). A cell of the layout that the repair shifts aside goes back to its place. The cells it adds take
# the prefix eco_close_, and they and the resized ones are legalised among locked cells. Nets whose pins
# changed or moved are routed again while all other wires are held. Timing is read again on the new wires,
# and a round follows while something still fails and the last round changed a cell.
set free_file [open $out/eco_cells.txt]
set free {}
foreach line [split [string trim [read $free_file]] \n] {
  dict set free [lindex $line 0] 1
}
close $free_file

set frozen {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock] || [string match {TAPCELL*} [$master getName]]} continue
  if {![dict exists $free [$inst getName]]} {
    lappend frozen $inst
  }
}
set frozen_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set untouched 1
  foreach iterm [$net getITerms] {
    if {[dict exists $free [[$iterm getInst] getName]]} {
      set untouched 0
      break
    }
  }
  if {$untouched} {
    lappend frozen_nets $net
  }
}

# Repairs what fails and returns the nets whose wires it cleared
proc repair_round {round frozen} {
  global out
  set block [ord::get_db_block]
  lassign [failing] setup_failing hold_failing limits_failing
  puts "ECO: repair round $round (setup $setup_failing, hold $hold_failing, limits $limits_failing)"
  set cells_before [cell_snapshot]
  set names_before {}
  foreach inst [$block getInsts] {
    dict set names_before [$inst getName] 1
  }
  set nets_before {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets_before [$net getName] [net_pins $net]
    }
  }

  # Repair takes back trial buffers, and with them it can drop the wires of nets that end up as they were.
  # Each net's wires are therefore kept apart from it during the repair, and given back where its pins
  # and cells stayed.
  set kept {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      $wire detach
      dict set kept [$net getName] $wire
    }
  }

  # The repair needs to see the free sites, so the fillers come out until its cells are legal
  set taken [filler_snapshot]
  remove_fillers
  foreach inst $frozen {
    $inst setDoNotTouch 1
  }
  foreach net $::frozen_nets {
    $net setDoNotTouch 1
  }
  # Slew and capacitance keep 10% in hand on the change's nets, because sign-off extracts the wires again
  # and read 329 ps against the 320 ps limit where this session read none over
  repair_design -slew_margin 10 -cap_margin 10
  if {$setup_failing} {
    repair_timing -setup -setup_margin 10
  }
  # Setup aims 10 ps past zero, because the new routes take back a few ps. Hold is read again after the
  # setup repair, which can speed up a short path. Its margin is 2 ps, not the 5 ps of the full flow: any
  # margin pads every end of the layout that meets hold narrowly, and 5 ps put 307 buffers on scan paths of
  # units that the change never reached, where 2 ps put 141 and left hold where release 1.1 had it.
  if {$hold_failing || [worst_slack -min] < $::hold_margin} {
    unset_dont_use {HB*xp67_ASAP7_75t_*}
    repair_timing -hold -hold_margin $::hold_margin
    set_dont_use {HB*xp67_ASAP7_75t_*}
  }
  foreach inst $frozen {
    $inst setDoNotTouch 0
  }
  foreach net $::frozen_nets {
    $net setDoNotTouch 0
  }

  # The repair may shift cells aside to make room; every cell that was there goes back to its place
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
      lassign [dict get $cells_before $name] master location orient
      if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        $inst setOrient $orient
        $inst setLocation {*}$location
      }
    }
  }

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $names_before $name]} {
      $inst rename eco_close_$name
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $nets_before $name]} {
      $net rename eco_close_$name
    }
  }

  set placing {}
  foreach inst [$block getInsts] {
    if {[is_filler $inst] || [string match {TAPCELL*} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      lappend placing $inst
    }
  }
  set left_out [place_among_locked $placing $out/eco_place_drc.rpt {} $taken]

  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_filler $inst]} continue
    if {![dict exists $cells_before $name]
        || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      dict set changed_cells $name 1
    }
  }
  set routing {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins [net_pins $net]
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    foreach pin $pins {
      if {[dict exists $changed_cells [lindex $pin 0]]} {
        set touched 1
      }
    }
    if {[dict exists $kept $name] && !$touched} {
      [dict get $kept $name] attach $net
      dict unset kept $name
    } elseif {[llength $pins] + [llength [$net getBTerms]] >= 2} {
      dict set routing $name $net
    }
  }
  foreach wire [dict values $kept] {
    odb::dbWire_destroy $wire
  }
  if {[dict size $routing] == 0} {
    return {}
  }
  puts "ECO: wires of [dict size $routing] nets cleared for routing"

  step_time eco_detailed_route_$round {
    route_touched $routing $placing $out/eco_close_drc.rpt $left_out
  }
  return $routing
}

set ::eco_left_out [read_fillers $out/eco_route_fillers.txt]
set cells_start [cell_snapshot]
set closing_routed {}
set routed 0
set moved {}
for {set round 1} {$round <= 5 && [lsearch [failing] 1] >= 0} {incr round} {
  set prints_before [wire_prints]
  step_time eco_repair_$round {
    set routing [repair_round $round $frozen]
  }
  if {[dict size $routing] == 0} {
    puts "ECO: round $round changed no cell"
    break
  }
  set moved [concat $moved [changed_wires $prints_before [wire_prints] $routing]]
  set closing_routed [dict merge $closing_routed $routing]
  set routed 1
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}
if {!$routed} {
  puts "ECO: the layout meets setup, hold and the slew, capacitance and fanout limits in both modes"
}

# ANTENNAS
set antenna_nets [check_antennas -report_file $out/eco_close_antenna.rpt]
if {$antenna_nets > 0} {
  step_time antenna_repair {
    repair_antennas -jumper_only
    set nets_file [open $out/eco_nets.txt]
    foreach line [split [string trim [read $nets_file]] \n] {
      set name [lindex $line 0]
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        dict set closing_routed $name $net
      }
    }
    close $nets_file
    route_touched $closing_routed {} $out/eco_close_drc.rpt {}
  }
  set antenna_nets [check_antennas -report_file $out/eco_close_antenna.rpt]
  set routed 1
}

# CHANGES
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}
set after [eco_figures]

# The list of the cells that the closing repair changed, one a line with its master and what changed
set cells_after [cell_snapshot]
set list_file [open $out/eco_close_cells.txt w]
puts $list_file "# generated by flow/eco_close.tcl: cells that the closing repair added, resized, moved or removed"
set counts {added 0 resized 0 moved 0 removed 0}
dict for {name cell} $cells_after {
  if {![dict exists $cells_start $name]} {
    set action added
  } elseif {[lindex [dict get $cells_start $name] 0] ne [lindex $cell 0]} {
    set action resized
  } elseif {[lrange [dict get $cells_start $name] 1 2] ne [lrange $cell 1 2]} {
    set action moved
  } else {
    continue
  }
  dict incr counts $action
  puts $list_file "$name [lindex $cell 0] $action"
}
dict for {name cell} $cells_start {
  if {![dict exists $cells_after $name]} {
    dict incr counts removed
    puts $list_file "$name [lindex $cell 0] removed"
  }
}
close $list_file

set result [expr {[tcl::mathop::+ {*}[dict values $counts]] ? "repaired" : "unchanged"}]
if {[lsearch [failing] 1] >= 0} {
  set result failing
  puts "ECO: timing or limits still fail (setup, hold, limits: [failing])"
}
set report [open $out/eco.rpt w]
dict for {name value} $before {
  puts $report "$name $value [dict get $after $name]"
}
dict for {action count} $counts {
  puts $report "cells_$action $count"
}
puts $report "untouched_nets_rerouted [llength $moved]"
puts $report "eco_result $result"
close $report

# LOCAL FILL
step_time eco_fill {
  restore_left_out $out/eco_close_fillers.txt
  filler_placement -prefix ECO_FILLER_ $::eco_fillers
  global_connect
}
check_placement

set unrouted [unwired_nets]
if {[llength $unrouted]} {
  error "nets left without wires: $unrouted"
}

# FINAL VIEWS
# The database and the DEF are written ahead of extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat $::eco_fillers TAPCELL_ASAP7_75t_L] $out/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
write_timing_report $out/final_timing.rpt $out/final.rpt

step_time eco_drc_check {
  set markers [rule_markers $out/final_drc.rpt]
}
set summary [open $out/final.rpt a]
puts $summary "router_drc_markers [llength $markers]"
puts $summary "antenna_nets $antenna_nets"
close $summary
