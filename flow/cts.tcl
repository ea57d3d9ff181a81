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

# The command logic lies east of the window SRAMs, about 100 um from the cmd_* pins. A port buffer left
# beside its logic puts that whole wire on the port, which a timing model can only hold as a lumped pin
# capacitance, so every port buffer far from its pin is moved to the pin and the long wire lies behind it.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk ring_clk}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set buffer [[lindex $iterms 0] getInst]
  if {![string match {BUF*} [[$buffer getMaster] getName]]} continue
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lassign [$buffer getLocation] x y
  set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
  if {$distance < 20.0} continue
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - $height)}]
  $buffer setLocation $x $y
  puts [format "%s: port buffer moved %.1f um to its pin" [$bterm getName] $distance]
}
detailed_placement

# SRAM CLOCK GATES
# Each SRAM is clocked through a gate of its own. The tree builder would put the gates on a tree of their
# own, clocked far from the registers around them; their clock pins are taken off here and hung on the
# register tree once it stands
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gate_driver [[[$inst findITerm clk] getNet] getFirstOutput]
  set gate [$gate_driver getInst]
  if {![string match {ICG*} [[$gate getMaster] getName]]} {
    error "[$inst getName] is not clocked through a clock gate"
  }
  set pin [$gate findITerm CLK]
  set net [$pin getNet]
  if {[$net getName] ne "core_clk"} {
    error "the clock gate of [$inst getName] is clocked by [$net getName], not by core_clk"
  }
  lappend sram_clock_pins $pin
  $pin disconnect
}

# CLOCK TREES
# The tree builder grows one tree from the port. The planned trunk, root and spine ahead of local trees
# measured more insertion delay, more skew and less setup slack (runs/clock_structure.rst).
# Clusters stay within 30 um, so that a leaf in a channel between SRAMs does not run its full height
set start [clock milliseconds]
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L \
  -max_skew 30 -sink_clustering_max_diameter 30 -apply_ndr half
puts [format "step clock_tree_synthesis %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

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

# Each SRAM's gate stands at the macro's clock pin and is sized to drive it, so that the pin sees a short
# wire and a sharp edge
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach pin $sram_clock_pins {
  set gate [$pin getInst]
  $gate swapMaster $gate_master
  set macro_pin [lindex [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] \
    {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}] 0]
  set macro_box [[$macro_pin getInst] getBBox]
  lassign [center $macro_pin] pin_x pin_y
  set width [$gate_master getWidth]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $width - 2 * $dbu}]
  } else {
    set x [expr {[$macro_box xMax] + 2 * $dbu}]
  }
  $gate setLocation $x $pin_y
  $gate setPlacementStatus PLACED
}
detailed_placement

# Each gate gets a buffer of its own beside the nearest ungated leaf buffer, fed from the net two levels
# above that buffer's input. Its buffer and the gate then make two stages from there against the
# registers' three, so the gate's delay takes the place of a buffer level and the SRAM is clocked with the
# registers that drive its inputs, not after them, and the leaf carries no extra load.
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
  foreach level {1 2} {
    set parent [[$feed getFirstOutput] getInst]
    if {![string match {BUF*} [[$parent getMaster] getName]]} break
    set feed [[$parent findITerm A] getNet]
  }
  $pin connect $feed
  lassign [$leaf_buffer getLocation] x y
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins "[[$pin getInst] getName]/CLK"] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name sram_clkbuf -net_name sram_clknet
  puts [format "SRAM clock gate %s fed from %s beside %s, %.1f um away" [[$pin getInst] getName] [$feed getName] \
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
# The spare flops are sinks of the tree now and stay as placed. They are released for hold repair alone, which
# buffers in front of scan inputs and resizes nothing.
flow_derates estimated
set_dont_touch [get_cells spare_*_flop_*]
set start [clock milliseconds]
repair_design
repair_timing -setup
set cells_before_hold [llength [$block getInsts]]
# Hold keeps 10 ps in hand, because sign-off reads each corner alone and its fast-corner hold can differ by a
# few ps. It may use the kit's delay cells, one of which replaces two or three buffers.
unset_dont_use {HB*xp67_ASAP7_75t_*}
unset_dont_touch [get_cells spare_*_flop_*]
repair_timing -hold -hold_margin 10
set_dont_use {HB*xp67_ASAP7_75t_*}
set_dont_touch [get_cells spare_*_flop_*]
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
