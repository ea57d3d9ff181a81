source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/timing_report.tcl

set out $::env(FLOW_OUT)
read_db $out/placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FLOW CONSTRAINTS
# Hold repair has to cover the scan shift paths too, so the flow times the functional constraints with
# scan_en left free; sign-off holds it at 0 in func and at 1 in shift. Its own setup belongs to the shift
# budget of 3 ns and is not timed here.
set func_sdc [open $::env(FLOW_SDC)]
set text [read $func_sdc]
close $func_sdc
set free_scan_enable "# Scan enable is timed for hold only, its setup being that of shift mode\nset_false_path -setup -from \[get_ports scan_en\]"
if {![regsub -line {^set_case_analysis 0 \[get_ports scan_en\]$} $text $free_scan_enable text]} {
  error "the functional constraints no longer hold scan_en by case analysis"
}
set flow_sdc $out/flow.sdc
set copy [open $flow_sdc w]
puts -nonewline $copy $text
close $copy
read_sdc $flow_sdc

source $platform/setRC.tcl
# Clock wires are estimated on M5, where the tree is routed, in place of the platform's mean of all layers
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx* SDFL*}

# PORT BUFFERS
# Every switching port meets the logic through a buffer of its own. buffer_ports leaves out the ports that
# the functional case analysis holds constant (the scan outputs behind their scan_mode gates), so these
# get theirs here.
buffer_ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk ring_clk}} continue
  set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $cells] == 0 || ([llength $cells] == 1 && [string match {BUF*} [lindex $cells 0]])} continue
  insert_buffer -buffer_cell BUFx3_ASAP7_75t_L -net [$net getName] -buffer_name port_buffer -net_name port_net
  puts "[$bterm getName]: port buffer added"
}
detailed_placement

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked far from the registers around
# them; they are taken off here and hung on the register tree once it stands
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {[$net getName] ne "core_clk"} {
    error "[$inst getName] is clocked by [$net getName], not by core_clk"
  }
  lappend sram_clock_pins $pin
  $pin disconnect
}

# CLOCK TREES
# The tree builder grows one tree from the port by default. FLOW_CLOCK_TRUNK=1 builds the planned trunk
# instead: core_clk on a buffered M6 and M7 trunk from its east pin to a root buffer in the middle of the die,
# a spine to four quarter taps, early taps for the port registers and the clock gates, and local trees that
# the tree builder grows from the taps. Each local tree is balanced alone, so delay buffers ahead of the early
# trees even them out. It measured about 70 ps more insertion delay and more skew at SS, so it is not the default.
set clock_trunk [expr {[info exists ::env(FLOW_CLOCK_TRUNK)] && $::env(FLOW_CLOCK_TRUNK)}]

# Makes a buffer at x y (um) fed from input_net, moves the given load pins to its output net and
# returns that net. The net is named apart from the buffer, because a parasitics reader takes a node
# name such as NAME:12 for a pin of the instance NAME where both share a name.
proc clock_buffer {name x y input_net loads} {
  global block dbu clock_buffer
  set master [[ord::get_db] findMaster $clock_buffer]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output_net
  }
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $output_net
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc location {iterm} {
  global dbu
  lassign [[$iterm getInst] getLocation] x y
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

proc nearest {x candidates} {
  set best 0
  for {set index 1} {$index < [llength $candidates]} {incr index} {
    if {abs($x - [lindex $candidates $index]) < abs($x - [lindex $candidates $best])} {
      set best $index
    }
  }
  return $best
}

proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set master [[$iterm getInst] getMaster]
      if {[string match {BUF*} [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[$master isSequential] && ![string match {ICG*} [$master getName]]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Mean of the slow-corner clock arrival, midway between early and late, at up to 40 of the tree's sinks
proc mean_arrival {sinks} {
  estimate_parasitics -placement
  set step [expr {max(1, [llength $sinks] / 40)}]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $sinks]} {incr index $step} {
    sta::redirect_string_begin
    report_arrival -scene slow -digits 3 [sta::db_to_sta_pin [lindex $sinks $index]]
    set text [sta::redirect_string_end]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no rising core_clk edge at a sink of the tree"
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  expr {$sum / $count}
}

if {!$clock_trunk} {
  # Clusters stay within 30 um, so that a leaf in a channel between SRAMs does not run its full height
  set start [clock milliseconds]
  clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L \
    -max_skew 30 -sink_clustering_max_diameter 30 -apply_ndr half
  puts [format "step clock_tree_synthesis %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
} else {
  # Trunk from the port to the root, in stages of at most 100 um
  set clock_buffer BUFx12f_ASAP7_75t_L
  set trunk_spacing 100.0
  set die [$block getDieArea]
  set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
  set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
  set middle_x [expr {$die_width / 2.0}]
  set middle_y [expr {$die_height / 2.0}]
  set clock_port [$block findBTerm core_clk]
  set port_box [$clock_port getBBox]
  set port_x [expr {double([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
  set port_y [expr {double([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
  set trunk_nets [list [$clock_port getNet]]
  set trunk_length [expr {$port_x - $middle_x + abs($port_y - $middle_y)}]
  set trunk_stages [expr {int(ceil($trunk_length / $trunk_spacing))}]
  for {set stage 0} {$stage < $trunk_stages} {incr stage} {
    set along [expr {double($stage) / $trunk_stages}]
    set x [expr {$port_x - 2.0 - $along * ($port_x - 2.0 - $middle_x)}]
    set y [expr {$port_y + $along * ($middle_y - $port_y)}]
    set net [lindex $trunk_nets end]
    lappend trunk_nets [clock_buffer clock_trunk_$stage $x $y $net [clock_loads $net]]
  }
  set root_input [lindex $trunk_nets end]
  set root_net [clock_buffer clock_root $middle_x $middle_y $root_input [clock_loads $root_input]]
  lappend trunk_nets $root_net

  # Spine buffers in each half, quarter taps under them; registers go to the tap nearest along the block
  set tap_x {}
  foreach eighth {1 3 5 7} {
    lappend tap_x [expr {$eighth * $die_width / 8.0}]
  }
  set spine_x [list [expr {$die_width / 4.0}] [expr {3.0 * $die_width / 4.0}]]

  # Port registers, found from the ports of each interface
  set port_groups {
    cmd {cmd_valid cmd_data[*]} {cmd_ready}
    ref {ref_tvalid ref_tdata[*] ref_tlast} {ref_tready}
    pred {pred_tready} {pred_tvalid pred_tdata[*] pred_tlast pred_tuser[*]}
  }
  set port_group_of {}
  foreach {group inputs outputs} $port_groups {
    foreach pin [concat [get_fanout -from [get_ports $inputs] -flat -endpoints_only] \
      [get_fanin -to [get_ports $outputs] -flat -startpoints_only]] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst ne "NULL"} {
        dict set port_group_of [$inst getName] $group
      }
    }
  }

  set tap_loads {{} {} {} {}}
  set port_loads {}
  set gates {}
  foreach load [clock_loads $root_net] {
    lassign [location $load] x
    set inst [$load getInst]
    if {[string match {ICG*} [[$inst getMaster] getName]]} {
      lappend gates $load
    } elseif {[dict exists $port_group_of [$inst getName]]} {
      dict lappend port_loads [dict get $port_group_of [$inst getName]] $load
    } else {
      set tap [nearest $x $tap_x]
      lset tap_loads $tap [concat [lindex $tap_loads $tap] [list $load]]
    }
  }

  set spine_nets {}
  foreach x $spine_x side {west east} {
    lappend spine_nets [clock_buffer clock_spine_$side $x $middle_y $root_net {}]
  }
  set tap_nets {}
  foreach tap {0 1 2 3} {
    set spine_net [lindex $spine_nets [expr {$tap / 2}]]
    lappend tap_nets [clock_buffer clock_tap_$tap [lindex $tap_x $tap] $middle_y $spine_net [lindex $tap_loads $tap]]
    puts [format "clock_tap_%d: %d registers" $tap [llength [lindex $tap_loads $tap]]]
  }

  # EARLY TAPS
  # The port registers and the clock gates take the clock straight from the spine, ahead of the quarter
  # taps. Their trees are shallower or deeper than the quarters', and the balancing below evens them out.
  foreach group [dict keys $port_loads] {
    set loads [dict get $port_loads $group]
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign [location $load] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    set spine_net [lindex $spine_nets [nearest $x $spine_x]]
    lappend tap_nets [clock_buffer clock_tap_$group $x $y $spine_net $loads]
    puts [format "clock_tap_%s: %d port registers around %.1f %.1f um" $group [llength $loads] $x $y]
  }
  set gate_nets {}
  foreach gate $gates {
    lassign [location $gate] x
    $gate disconnect
    $gate connect [lindex $spine_nets [nearest $x $spine_x]]
    lappend gate_nets [[[$gate getInst] findITerm GCLK] getNet]
  }

  # The trunk and spine keep to M6 and M7 at twice the width and spacing, and repair leaves their buffers alone
  create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
  foreach net [concat $trunk_nets $spine_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers M6-M7 [get_nets [$net getName]]
  }

  # LOCAL TREES
  # Trees grow from each tap, from each clock gate's output and from the ring clock's port. Clusters stay
  # within 30 um, so that a leaf in a channel between SRAMs does not run its full height.
  detailed_placement
  set tree_nets [lmap net [concat $tap_nets $gate_nets] {$net getName}]
  lappend tree_nets [[[$block findBTerm ring_clk] getNet] getName]
  set start [clock milliseconds]
  clock_tree_synthesis -clk_nets $tree_nets -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L -max_skew 30 -sink_clustering_max_diameter 30 -apply_ndr half
  puts [format "step clock_tree_synthesis %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

  # BALANCING
  # The tree builder balances each local tree alone. Each tree whose registers see the clock earlier than
  # those of the latest tree gets delay buffers ahead of its tap or gate, at the slow corner, and the size of
  # the last buffer trims the rest.
  set delay_buffer BUFx4_ASAP7_75t_L
  set trim_buffers {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  set balance_tolerance 3.0
  set most_delay_buffers 12

  # Each tree is entered at its tap buffer's or clock gate's clock input
  set trees {}
  foreach net [concat $tap_nets $gate_nets] {
    set inst [[$net getFirstOutput] getInst]
    set entry [$inst findITerm [expr {[string match {ICG*} [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    lappend trees [list $entry [tree_sinks $net]]
  }

  set step {}
  set delay_cells 0
  set arrivals [lmap tree $trees {mean_arrival [lindex $tree 1]}]
  set latest [tcl::mathfunc::max {*}$arrivals]
  foreach index [lsort -real -indices $arrivals] {
    lassign [lindex $trees $index] entry sinks
    set before [lindex $arrivals $index]
    set name [[$entry getInst] getName]
    lassign [location $entry] x y
    set arrival [mean_arrival $sinks]
    set trim {}
    while {$latest - $arrival > $balance_tolerance && ($step eq {} || $latest - $arrival > $step / 2.0)} {
      if {[incr added($name)] > $most_delay_buffers} {
        error [format "balancing the tree at %s stalled at %.1f ps" $name $arrival]
      }
      set buffer [insert_buffer -buffer_cell $delay_buffer -load_pins [sta::db_to_sta_pin $entry] \
        -location [list $x $y] -buffer_name clock_delay -net_name clock_delay_net]
      set trim [sta::sta_to_db_inst $buffer]
      incr delay_cells
      set previous $arrival
      set arrival [mean_arrival $sinks]
      set step [expr {$arrival - $previous}]
    }
    # A clock gate without a delay buffer keeps its offset, because a larger gate is only faster
    if {$trim eq {} && [string match {clock_tap_*} $name]} {
      set trim [$entry getInst]
    }
    if {$trim ne {} && abs($latest - $arrival) > $balance_tolerance} {
      set best [[$trim getMaster] getName]
      set best_error [expr {abs($latest - $arrival)}]
      foreach size $trim_buffers {
        $trim swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
        set error [expr {abs($latest - [mean_arrival $sinks])}]
        if {$error < $best_error} {
          set best ${size}_ASAP7_75t_L
          set best_error $error
        }
      }
      $trim swapMaster [[ord::get_db] findMaster $best]
      set arrival [mean_arrival $sinks]
    }
    puts [format "tree at %s: %.1f ps, %.1f ps after balancing to %.1f ps" $name $before $arrival $latest]
  }
  puts "delay buffers: $delay_cells"
  detailed_placement
  foreach inst [$block getInsts] {
    if {[string match {clock_*} [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}

# Walks the tree from a clock port through its buffers and returns the nets that drive registers, with
# the driver of each; nets behind clock gates are left out
proc ungated_leaves {port} {
  set block [ord::get_db_block]
  set leaves {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match {BUF*} [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[$master isSequential] && ![string match {ICG*} [$master getName]]} {
        incr registers
      }
    }
    set driver [$net getFirstOutput]
    if {$registers && $driver ne "NULL"} {
      lappend leaves [list $net $driver]
    }
  }
  return $leaves
}

proc center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each SRAM gets a buffer of its own beside the nearest ungated leaf buffer, fed from that buffer's input,
# so that it is clocked with the registers around it and adds no load to their leaf
set leaves [ungated_leaves core_clk]
foreach pin $sram_clock_pins {
  lassign [center $pin] pin_x pin_y
  set nearest {}
  set best_distance {}
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [center $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best_distance $distance
      set nearest $driver
    }
  }
  set leaf_buffer [$nearest getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  $pin connect $feed
  lassign [$leaf_buffer getLocation] x y
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins "[[$pin getInst] getName]/clk"] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name sram_clkbuf -net_name sram_clknet
  puts [format "SRAM clock %s fed from %s beside %s, %.1f um away" [[$pin getInst] getName] [$feed getName] \
    [$leaf_buffer getName] [expr {double($best_distance) / $dbu}]]
}

# SMALL TREES
# A clock port must reach its registers through a buffer, which the tree builder may leave out on a clock
# of a few registers
foreach port {core_clk ring_clk} {
  set net [[$block findBTerm $port] getNet]
  set loads [llength [$net getITerms]]
  set first_load [[lindex [$net getITerms] 0] getInst]
  if {$loads > 1 || ![string match {BUF*} [[$first_load getMaster] getName]]} {
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $port -buffer_name ${port}_root -net_name ${port}_root_net
    puts "$port: root buffer added before $loads loads"
  }
}

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean arrival at the registers, which exists only now
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement
report_clock_skew -digits 1 > $out/cts_skew.rpt

# REPAIR
set start [clock milliseconds]
repair_design
repair_timing -setup
set cells_before_hold [llength [$block getInsts]]
# Hold keeps 10 ps in hand, because sign-off reads each corner alone and its fast-corner hold can differ by a few ps
repair_timing -hold -hold_margin 10
set hold_cells [expr {[llength [$block getInsts]] - $cells_before_hold}]
detailed_placement
check_placement
puts [format "step repair %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# REPORTS
estimate_parasitics -placement
write_timing_report $out/cts_timing.rpt $out/cts.rpt
set report [open $out/cts.rpt a]
puts $report "hold_cells $hold_cells"
close $report

write_db $out/cts.odb
write_def $out/cts.def
