set script_dir [file dirname [info script]]
set root [file dirname $script_dir]
if {![info exists ::env(FLOW_THREADS)]} {
  set ::env(FLOW_THREADS) 4
}
source $root/flow/corners.tcl

# LAYOUT
# A database of the router, or a DEF for OpenROAD; parasitics from SPEF where given, else estimated
set layout $::env(CLOCK_SKEW_LAYOUT)
if {![file readable $layout]} {
  error "cannot read the layout $layout"
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
  }
  read_def $layout
}
set ::clock_tree_built 1
read_sdc $root/constraints/cortes_mc_func.sdc
source $platform/setRC.tcl
if {[info exists ::env(CLOCK_SKEW_SPEF)] && $::env(CLOCK_SKEW_SPEF) ne ""} {
  read_spef $::env(CLOCK_SKEW_SPEF)
  set parasitics "SPEF $::env(CLOCK_SKEW_SPEF)"
} else {
  # Clock wires on M5, as the clock tree stage estimates them
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# LIMITS
set skew_limit 80.0
set offset_limit 40.0
if {[info exists ::env(CLOCK_SKEW_LIMIT_PS)]} {
  set skew_limit $::env(CLOCK_SKEW_LIMIT_PS)
}
if {[info exists ::env(CLOCK_PORT_OFFSET_LIMIT_PS)]} {
  set offset_limit $::env(CLOCK_PORT_OFFSET_LIMIT_PS)
}
# Each SRAM clock pin leads the mean of its own write registers by the specification's target, per corner,
# which the layout's settings give (sram_target)
source $::env(FLOW_SETTINGS)
set sram_window 10.0

# SINKS
# Registers and SRAM clock pins of core_clk; clock gates pass the clock on and are no sinks
set register_pins {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[string match {ICG*} [get_property [get_cells $cell] ref_name]]} continue
  if {[get_property [get_cells $cell] is_macro]} continue
  if {[get_property [get_cells $cell] ref_name] in $sram_masters} continue
  lappend register_pins $pin
}
set register_clock_pin {}
foreach pin $register_pins {
  regsub {/[^/]+$} [get_full_name $pin] {} cell
  dict set register_clock_pin $cell [get_full_name $pin]
}
set sram_pins {}
foreach master $sram_masters {
  foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
    lappend sram_pins [get_pins -of_objects $cell -filter "name == clk"]
  }
}
if {[llength $sram_pins] == 0} {
  error "no SRAM clock pins found"
}

# SRAM WRITE REGISTERS
# The registers that drive an SRAM's input pins, through hold cells where there are any
set write_registers {}
foreach clock_pin $sram_pins {
  set sram [get_full_name [get_cells -of_objects $clock_pin]]
  set inputs [get_pins -of_objects [get_cells $sram] -filter "direction == input && name != clk"]
  set registers {}
  foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
    if {[regexp {^(.+)/[^/]+$} [get_full_name $pin] -> cell] && [dict exists $register_clock_pin $cell]} {
      dict set registers $cell 1
    }
  }
  if {[dict size $registers] == 0} {
    error "no core_clk register drives the inputs of $sram"
  }
  dict set write_registers $sram [lmap cell [dict keys $registers] {dict get $register_clock_pin $cell}]
}

# HOLD CELLS
# Hold repair names the buffers it inserts hold<n>, and it may also turn a port buffer into one of the kit's
# delay cells (HB*xp67). Both count, except the delay cells that trim an SRAM clock (sram_clkbuf_delay<n>).
set block [ord::get_db_block]
set hold_cells 0
set hold_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^hold[0-9]+$} $name]
    || ([string match {HB*xp67_ASAP7_75t_*} [[$inst getMaster] getName]] && ![string match {sram_clkbuf*} $name])} {
    incr hold_cells
    dict set hold_names $name 1
  }
}
set sram_bits 0
set sram_hold_bits 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
    incr sram_bits
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      error "[$inst getName] pin [[$iterm getMTerm] getName] has no driver"
    }
    if {[dict exists $hold_names [[[$net getFirstOutput] getInst] getName]]} {
      incr sram_hold_bits
    }
  }
}

# PORT REGISTERS
# Registers that take data from a core_clk input or give it to an output, in one group for each
# interface; clocks, resets and ring ports have budgets of their own
set port_groups {
  cmd {cmd_valid cmd_data[*]} {cmd_ready}
  ref {ref_tvalid ref_tdata[*] ref_tlast} {ref_tready}
  pred {pred_tready} {pred_tvalid pred_tdata[*] pred_tlast pred_tuser[*]}
}
set port_cells {}
foreach {group inputs outputs} $port_groups {
  foreach pin [concat [get_fanout -from [get_ports $inputs] -flat -endpoints_only] \
    [get_fanin -to [get_ports $outputs] -flat -startpoints_only]] {
    if {[regexp {^(.+)/[^/]+$} [get_full_name $pin] -> cell]} {
      dict lappend port_cells $cell $group
    }
  }
}

# LATENCIES
# The rising edge at each pin, midway between its early and late arrival, as sign-off takes it
proc latency {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising core_clk edge at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Earliest and latest of a list of {latency name}
proc extremes {latencies} {
  set sorted [lsort -real -index 0 $latencies]
  concat [lindex $sorted 0] [lindex $sorted end]
}

set failed 0
puts [format "core_clk skew from %d registers and %d SRAM clock pins, %d port registers, %s" \
  [llength $register_pins] [llength $sram_pins] [dict size $port_cells] $parasitics]
puts [format "hold cells %d, SRAM input bits driven by a hold cell %d of %d" $hold_cells $sram_hold_bits $sram_bits]
foreach corner {slow fast} {
  set register_latencies {}
  set latency_of {}
  foreach pin $register_pins {
    set time [latency $pin $corner]
    lappend register_latencies [list $time [get_full_name $pin]]
    dict set latency_of [get_full_name $pin] $time
  }
  set sram_latencies {}
  foreach pin $sram_pins {
    lappend sram_latencies [list [latency $pin $corner] [get_full_name $pin]]
  }

  # SKEW
  lassign [extremes [concat $register_latencies $sram_latencies]] earliest earliest_pin latest latest_pin
  set skew [expr {$latest - $earliest}]
  lassign [extremes $register_latencies] register_earliest register_earliest_pin register_latest register_latest_pin
  set register_skew [expr {$register_latest - $register_earliest}]
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $register_latencies {lindex $entry 0}]] / [llength $register_latencies]}]
  puts [format "%-5s insertion delay %.1f to %.1f ps, mean of the registers %.1f ps" $corner $earliest $latest $mean]
  puts [format "%-5s skew %.1f ps with the SRAM clock pins (%.1f at %s to %.1f at %s)" $corner $skew \
    $earliest $earliest_pin $latest $latest_pin]
  puts [format "%-5s skew %.1f ps without them (%.1f at %s to %.1f at %s)" $corner $register_skew \
    $register_earliest $register_earliest_pin $register_latest $register_latest_pin]
  if {$skew > $skew_limit} {
    puts [format "%-5s skew %.1f ps is over the limit of %.1f ps" $corner $skew $skew_limit]
    set failed 1
  }

  # SRAM CLOCKS
  set target [dict get $sram_target $corner]
  foreach entry $sram_latencies {
    lassign $entry time pin
    regsub {/[^/]+$} $pin {} sram
    set pins [dict get $write_registers $sram]
    set own_mean [expr {[tcl::mathop::+ {*}[lmap name $pins {dict get $latency_of $name}]] / [llength $pins]}]
    set offset [expr {$time - $own_mean}]
    set error [expr {$offset - $target}]
    puts [format "%-5s SRAM %-40s clock %.1f ps, %4d write registers at %.1f ps, offset %+.1f ps, %+.1f ps from the target of %+.1f ps" \
      $corner $sram $time [llength $pins] $own_mean $offset $error $target]
    if {abs($error) > $sram_window} {
      puts [format "%-5s SRAM %s lies %+.1f ps from its target, more than %.1f ps" $corner $sram $error $sram_window]
      set failed 1
    }
  }

  # PORT REGISTERS
  set worst_offset 0.0
  set worst_register {}
  set group_sum {}
  set group_count {}
  set group_worst {}
  foreach {group inputs outputs} $port_groups {
    dict set group_sum $group 0.0
    dict set group_count $group 0
    dict set group_worst $group 0.0
  }
  foreach entry $register_latencies {
    lassign $entry time name
    regsub {/[^/]+$} $name {} cell
    if {![dict exists $port_cells $cell]} continue
    set offset [expr {$time - $mean}]
    foreach group [lsort -unique [dict get $port_cells $cell]] {
      dict incr group_count $group
      dict set group_sum $group [expr {[dict get $group_sum $group] + $offset}]
      if {abs($offset) >= abs([dict get $group_worst $group])} {
        dict set group_worst $group $offset
      }
    }
    if {abs($offset) > $worst_offset} {
      set worst_offset [expr {abs($offset)}]
      set worst_register $cell
    }
  }
  puts [format "%-5s worst port register %.1f ps from the mean at %s" $corner $worst_offset $worst_register]
  foreach {group inputs outputs} $port_groups {
    if {[dict get $group_count $group] == 0} {
      error "no port registers found for the $group ports"
    }
    puts [format "%-5s %-4s port registers: %3d, mean %+.1f ps, worst %+.1f ps from the core mean" $corner $group \
      [dict get $group_count $group] [expr {[dict get $group_sum $group] / [dict get $group_count $group]}] \
      [dict get $group_worst $group]]
  }
  if {$worst_offset > $offset_limit} {
    puts [format "%-5s port register offset %.1f ps is over the limit of %.1f ps" $corner $worst_offset $offset_limit]
    set failed 1
  }
}

set limits "skew $skew_limit ps, port registers $offset_limit ps from the mean,\
  SRAM clocks $sram_window ps from their targets"
if {$failed} {
  puts "FAIL clock skew (limits: $limits)"
  exit 1
}
puts "PASS clock skew (limits: $limits)"
exit 0
