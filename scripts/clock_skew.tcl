set script_dir [file dirname [info script]]
set root [file dirname $script_dir]
if {![info exists ::env(FLOW_THREADS)]} {
  set ::env(FLOW_THREADS) 4
}
source $root/flow/corners.tcl

# LAYOUT
# A database of the router, or a DEF for OpenROAD; parasitics from SPEF where given, else estimated
set layout $::env(CLOCK_SKEW_LAYOUT)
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

# SINKS
# Registers and SRAM clock pins of core_clk; clock gates pass the clock on and are no sinks
set register_pins {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[string match {ICG*} [get_property [get_cells $cell] ref_name]]} continue
  if {[get_property [get_cells $cell] is_macro]} continue
  lappend register_pins $pin
}
set sram_pins {}
foreach master $sram_masters {
  foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
    lappend sram_pins [get_pins -of_objects $cell -filter "name == clk"]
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

set failed 0
puts [format "core_clk skew from %d registers and %d SRAM clock pins, %d port registers, %s" \
  [llength $register_pins] [llength $sram_pins] [dict size $port_cells] $parasitics]
foreach corner {slow fast} {
  set latencies {}
  foreach pin [concat $register_pins $sram_pins] {
    lappend latencies [list [latency $pin $corner] [get_full_name $pin]]
  }
  set sorted [lsort -real -index 0 $latencies]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]

  set sum 0.0
  foreach entry [lrange $latencies 0 [llength $register_pins]-1] {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set mean [expr {$sum / [llength $register_pins]}]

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
  foreach entry $latencies {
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

  set sram_text {}
  foreach entry [lrange $latencies [llength $register_pins] end] {
    lappend sram_text [format %.1f [lindex $entry 0]]
  }
  puts [format "%-5s insertion delay %.1f to %.1f ps, mean %.1f ps" $corner $earliest $latest $mean]
  puts [format "%-5s skew %.1f ps (%.1f at %s to %.1f at %s), SRAM clocks %s" $corner $skew \
    $earliest $earliest_pin $latest $latest_pin [join $sram_text " "]]
  puts [format "%-5s worst port register %.1f ps from the mean at %s" $corner $worst_offset $worst_register]
  foreach {group inputs outputs} $port_groups {
    if {[dict get $group_count $group] == 0} {
      error "no port registers found for the $group ports"
    }
    puts [format "%-5s %-4s port registers: %3d, mean %+.1f ps, worst %+.1f ps from the core mean" $corner $group \
      [dict get $group_count $group] [expr {[dict get $group_sum $group] / [dict get $group_count $group]}] \
      [dict get $group_worst $group]]
  }
  if {$skew > $skew_limit} {
    puts [format "%-5s skew %.1f ps is over the limit of %.1f ps" $corner $skew $skew_limit]
    set failed 1
  }
  if {$worst_offset > $offset_limit} {
    puts [format "%-5s port register offset %.1f ps is over the limit of %.1f ps" $corner $worst_offset $offset_limit]
    set failed 1
  }
}

if {$failed} {
  puts "FAIL clock skew (limits: skew $skew_limit ps, port registers $offset_limit ps from the mean)"
  exit 1
}
puts "PASS clock skew (limits: skew $skew_limit ps, port registers $offset_limit ps from the mean)"
exit 0
