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

# Setup repair takes out buffers that it finds needless, a port's own buffer among them, which leaves the port
# on the logic. Every port buffer is therefore kept as it is from here on.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk ring_clk}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set buffer [[lindex $iterms 0] getInst]
  if {[string match {BUF*} [[$buffer getMaster] getName]]} {
    $buffer setDoNotTouch 1
  }
}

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

# SRAM CLOCK TAPS
# Each SRAM clock pin must lead the mean of its own write registers, the registers that drive its inputs, by
# the specification's target at SS, and it is checked against the target at FF. A tree net alone comes in steps
# of about one buffer (some 30 ps at SS), so the tap net and a trim are chosen together. The trim is the size of
# the SRAM's own buffer, or a delay cell after that buffer, beside the gate. Every choice is tried in the timer
# with placement wires.
# The targets come from the layout's settings. Routed wires have moved the SRAM clocks later against their
# registers than the placement estimate shows (in the 4.5:1 part by 3 ps at SS and 2 ps at FF on average and
# by up to 10 ps at SS for the transpose banks), so the taps aim that much early (sram_aim)
source $::env(FLOW_SETTINGS)
set buffer_trims {BUFx12f BUFx8 BUFx6f BUFx4f BUFx4 BUFx3 BUFx2}
set delay_trims {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set_propagated_clock [get_clocks core_clk]
estimate_parasitics -placement

# The rising edge at a pin, midway between its early and late arrival, as the skew check takes it
proc clock_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising core_clk edge at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc mean_arrival {pins scene} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $scene]}]
  }
  expr {$sum / [llength $pins]}
}

# Tree nets below the root, each with its level and the location of every pin on it
set tree_nets {}
set nets [list [list [[$block findBTerm core_clk] getNet] 0]]
while {[llength $nets]} {
  set nets [lassign $nets entry]
  lassign $entry net level
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [center $iterm]
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match {BUF*} [[$inst getMaster] getName]] \
      && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend nets [list [[$inst findITerm Y] getNet] [expr {$level + 1}]]
    }
  }
  if {$level > 0} {
    lappend tree_nets [list $net $level $points]
  }
}

# Write registers of each SRAM. The timer names cells without the database's escapes.
set register_clock_pins {}
foreach clock_pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  dict set register_clock_pins [get_full_name [get_cells -of_objects $clock_pin]] $clock_pin
}
set write_registers {}
set macro_clock_pins {}
foreach pin $sram_clock_pins {
  set gate [$pin getInst]
  set macro [[lindex [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] \
    {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}] 0] getInst]
  set macro_cell [get_cells -hierarchical -filter "ref_name == [[$macro getMaster] getName]"]
  set macro_cell [lindex [lmap cell $macro_cell {expr {[get_full_name $cell] eq [string map {\\ {}} [$macro getName]] \
    ? $cell : [continue]}}] 0]
  dict set macro_clock_pins $pin [get_pins -of_objects $macro_cell -filter "name == clk"]
  set inputs [get_pins -of_objects $macro_cell -filter "direction == input && name != clk"]
  set clock_pins {}
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    set cell [get_full_name [get_cells -of_objects $start]]
    if {[dict exists $register_clock_pins $cell]} {
      lappend clock_pins [dict get $register_clock_pins $cell]
    }
  }
  if {![llength $clock_pins]} {
    error "no register drives the inputs of [$macro getName]"
  }
  dict set write_registers $pin [lsort -unique $clock_pins]
}

# SRAM clock pin less the mean of its write registers, at SS and FF
proc sram_offsets {pin} {
  set offsets {}
  foreach corner {slow fast} {
    lappend offsets [expr {[clock_arrival [dict get $::macro_clock_pins $pin] $corner] \
      - [mean_arrival [dict get $::write_registers $pin] $corner]}]
  }
  return $offsets
}

# Connects an SRAM's gate through its buffer, of the given size, to a tree net, with or without a delay cell
# after the buffer, and returns the offsets from the aims at SS and FF. The registers' mean is the one taken
# before the trials, which the buffer's own load moves by a fraction of a ps.
proc try_tap {pin net location buffer_size delay_size} {
  lassign [dict get $::taps $pin] buffer buffer_net delay delay_net
  $buffer setLocation {*}$location
  set buffer_input [$buffer findITerm A]
  $buffer_input disconnect
  $buffer_input connect $net
  $buffer swapMaster [[ord::get_db] findMaster ${buffer_size}_ASAP7_75t_L]
  $pin disconnect
  [$delay findITerm A] disconnect
  if {$delay_size eq ""} {
    $pin connect $buffer_net
  } else {
    $delay swapMaster [[ord::get_db] findMaster ${delay_size}_ASAP7_75t_L]
    [$delay findITerm A] connect $buffer_net
    $pin connect $delay_net
  }
  estimate_parasitics -placement
  lmap corner {slow fast} {
    expr {[clock_arrival [dict get $::macro_clock_pins $pin] $corner] - [dict get $::register_mean $corner] \
      - [dict get $::sram_aim $corner]}
  }
}

# Each SRAM gets its buffer and a delay cell beside the gate; the delay cell is removed where it is not chosen
set taps {}
set index 0
foreach pin $sram_clock_pins {
  set gate [$pin getInst]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] sram_clkbuf$index]
  set buffer_net [odb::dbNet_create $block sram_clknet$index]
  [$buffer findITerm Y] connect $buffer_net
  $buffer setPlacementStatus PLACED
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L] sram_clkbuf_delay$index]
  set delay_net [odb::dbNet_create $block sram_clknet_delay$index]
  [$delay findITerm Y] connect $delay_net
  lassign [$gate getLocation] x y
  $delay setLocation $x [expr {$y + [[$gate getMaster] getHeight]}]
  $delay setPlacementStatus PLACED
  $buffer_net setSigType CLOCK
  $delay_net setSigType CLOCK
  dict set taps $pin [list $buffer $buffer_net $delay $delay_net]
  incr index
}

# The nearest two nets of each level, with the buffer placed at the net's pin nearest to the gate
set candidates {}
foreach pin $sram_clock_pins {
  lassign [center $pin] pin_x pin_y
  set by_level {}
  foreach entry $tree_nets {
    lassign $entry net level points
    set nearest {}
    foreach point $points {
      lassign $point x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq {} || $distance < [lindex $nearest 0]} {
        set nearest [list $distance [list $x $y]]
      }
    }
    dict lappend by_level $level [concat $nearest [list $net]]
  }
  dict for {level entries} $by_level {
    foreach entry [lrange [lsort -integer -index 0 $entries] 0 1] {
      dict lappend candidates $pin $entry
    }
  }
}

# Each net with the largest buffer first, then every trim on the three nearest nets that a trim can bring to
# the target. A buffer loads the tree and moves the other SRAMs' registers by a few ps, so the choice is
# made again for every SRAM that the later taps moved more than 2 ps from its aim at SS, until no choice
# changes or after four rounds.
set choices {}
set trims [concat [lmap size $buffer_trims {list $size {}}] [lmap size $delay_trims {list BUFx12f $size}] \
  [lmap size $delay_trims {list BUFx4 $size}]]
foreach pass {1 2 3 4} {
  set changed 0
  foreach pin $sram_clock_pins {
    if {$pass > 1} {
      lassign [lmap offset [sram_offsets $pin] target [dict values $sram_aim] {expr {$offset - $target}}] \
        slow_error fast_error
      if {abs($slow_error) <= 2.0 && abs($fast_error) <= 5.0} continue
    }
    set register_mean {}
    foreach corner {slow fast} {
      dict set register_mean $corner [mean_arrival [dict get $write_registers $pin] $corner]
    }
    set tried {}
    set reachable {}
    foreach candidate [dict get $candidates $pin] {
      lassign $candidate distance location net
      set errors [try_tap $pin $net $location BUFx12f {}]
      lappend tried [list {*}$errors $net $location BUFx12f {}]
      if {[lindex $errors 0] > -75.0 && [lindex $errors 0] < 10.0} {
        lappend reachable $candidate
      }
    }
    foreach candidate [lrange [lsort -integer -index 0 $reachable] 0 2] {
      lassign $candidate distance location net
      foreach trim [lrange $trims 1 end] {
        lappend tried [list {*}[try_tap $pin $net $location {*}$trim] $net $location {*}$trim]
      }
    }

    # Nearest the aim at SS among the trims within 5 ps of it at FF
    set best {}
    foreach entry $tried {
      lassign $entry slow_error fast_error
      set score [expr {abs($fast_error) <= 5.0 ? abs($slow_error) : 100.0 + max(abs($slow_error), abs($fast_error))}]
      if {$best eq {} || $score < [lindex $best 0]} {
        set best [concat $score $entry]
      }
    }
    lassign $best score slow_error fast_error net location buffer_size delay_size
    try_tap $pin $net $location $buffer_size $delay_size
    if {![dict exists $choices $pin] || [dict get $choices $pin] ne [list $net $buffer_size $delay_size]} {
      set changed 1
    }
    dict set choices $pin [list $net $buffer_size $delay_size]
  }
  if {!$changed} break
}

# Delay cells that are not used go, then every offset is taken again with all taps in place
foreach pin $sram_clock_pins {
  lassign [dict get $taps $pin] buffer buffer_net delay delay_net
  if {[lindex [dict get $choices $pin] 2] eq ""} {
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
  }
}
estimate_parasitics -placement
foreach pin $sram_clock_pins {
  lassign [dict get $choices $pin] net buffer_size delay_size
  set level [lindex [lsearch -inline -index 0 $tree_nets $net] 1]
  set trim [expr {$delay_size eq "" ? $buffer_size : "$buffer_size and $delay_size"}]
  set offsets [sram_offsets $pin]
  set errors [lmap offset $offsets target [dict values $sram_target] {expr {$offset - $target}}]
  puts [format "SRAM clock gate %s: tap %s (level %d), trim %s, predicted offset %+.1f ps at SS and %+.1f ps at FF,\
    %+.1f and %+.1f ps from the targets" [[$pin getInst] getName] [$net getName] $level $trim {*}$offsets {*}$errors]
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

# SRAM CLOCK TRIM AFTER REPAIR
# The repair moves the registers' arrivals and the taps' loads, by up to 5 ps at single SRAMs of the 2:1
# derivative. Where the layout's settings give a window (sram_route_window), an SRAM clock that is now further
# than that from its target at SS or FF gets its tap buffer sized again, to the size whose larger error of the
# two corners is least.
if {[info exists sram_route_window] && $sram_route_window ne ""} {
  estimate_parasitics -placement
  foreach pin $sram_clock_pins {
    set buffer [lindex [dict get $taps $pin] 0]
    set errors [lmap offset [sram_offsets $pin] target [dict values $sram_target] {expr {$offset - $target}}]
    set worst [expr {max(abs([lindex $errors 0]), abs([lindex $errors 1]))}]
    if {$worst <= $sram_route_window} continue
    set placed_size [string map {_ASAP7_75t_L {}} [[$buffer getMaster] getName]]
    set best [list $worst $placed_size {*}$errors]
    foreach size $buffer_trims {
      $buffer swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
      set trial [lmap offset [sram_offsets $pin] target [dict values $sram_target] {expr {$offset - $target}}]
      set trial_worst [expr {max(abs([lindex $trial 0]), abs([lindex $trial 1]))}]
      if {$trial_worst < [lindex $best 0] - 0.05} {
        set best [list $trial_worst $size {*}$trial]
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]_ASAP7_75t_L]
    puts [format "SRAM clock gate %s: after repair %+.1f / %+.1f ps from the targets at SS / FF with %s, trimmed to\
      %s: %+.1f / %+.1f ps" [[$pin getInst] getName] {*}$errors $placed_size [lindex $best 1] {*}[lrange $best 2 3]]
  }
}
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


