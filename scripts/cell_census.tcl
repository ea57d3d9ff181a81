set out $::env(CENSUS_OUT)
set_thread_count $::env(FLOW_THREADS)
read_db $::env(CENSUS_LAYOUT)
set block [ord::get_db_block]

# SYNTHESIZED CELLS
# Cells that synthesis made keep their names; a changed master marks a resized cell
set synth_master [dict create]
set netlist [open $::env(CENSUS_SYNTH)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+|fakeram\S*)\s+(\\\S+|\S+)\s+\($} $line -> master name]} {
    dict set synth_master [string trimleft $name "\\"] $master
  }
}
close $netlist

proc value_or {values key default} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return $default
}

# KIND OF EACH CELL
proc cell_kind {inst} {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    return physical
  }
  if {[string match {ICG*} $master_name]} {
    return clock_gate
  }
  if {[$master isSequential]} {
    return register
  }
  if {[regexp {^(clkbuf|clkload|sram_clkbuf|core_clk_root|ring_clk_root)} $name]} {
    return clock_buffer
  }
  if {[string match {hold*} $name]} {
    return hold_buffer
  }
  if {[regexp {^(input|output|port_buffer)[0-9]*$} $name] || [string match {port_buffer*} $name]} {
    return port_buffer
  }
  if {[string match {TIE*} $master_name]} {
    return tie
  }
  if {[dict exists $::synth_master $name]} {
    if {[dict get $::synth_master $name] ne $master_name} {
      return resized_logic
    }
    return logic
  }
  if {[regexp {^(BUF|INV|HB)} $master_name]} {
    return repair_buffer
  }
  return repair_logic
}

# UNIT OF EACH CELL
# Registers and macros carry their unit in their names; other cells take the unit of the first named cell
# that they drive
proc named_unit {name} {
  if {[regexp {^(u_[a-z0-9_]+)} $name -> unit]} {
    return $unit
  }
  return {}
}

set unit_of [dict create]
proc cell_unit {inst depth} {
  set name [$inst getName]
  if {[dict exists $::unit_of $name]} {
    return [dict get $::unit_of $name]
  }
  set unit [named_unit $name]
  if {$unit eq {} && $depth < 40} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set found [cell_unit [$load getInst] [expr {$depth + 1}]]
        if {$found ne {} && $found ne "top"} {
          set unit $found
          break
        }
      }
      if {$unit ne {}} break
    }
  }
  if {$unit eq {}} {
    set unit top
  }
  dict set ::unit_of $name $unit
  return $unit
}

# SINK OF EACH HOLD BUFFER
# Followed through further buffers to the pin that the chain serves
proc hold_sink {inst} {
  for {set step 0} {$step < 64} {incr step} {
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set load [lindex $loads 0]
    set next [$load getInst]
    set master [$next getMaster]
    if {[string match {hold*} [$next getName]] && [llength $loads] == 1} {
      set inst $next
      continue
    }
    if {[regexp {^(BUF|INV|HB)} [$master getName]] && [llength $loads] == 1} {
      set inst $next
      continue
    }
    if {[$master isBlock]} {
      return sram_input
    }
    if {[string match {ICG*} [$master getName]]} {
      return clock_gate_enable
    }
    if {[$master isSequential]} {
      set pin [[$load getMTerm] getName]
      if {$pin eq "SI"} {
        return scan_input
      }
      return register_data
    }
    return logic
  }
  return chain
}

# CLOCK GATE OF EACH REGISTER
# Up the clock pin's net through the tree's buffers to the first gate, if any
proc clock_gate_of {inst} {
  set pin [$inst findITerm CLK]
  for {set step 0} {$step < 32 && $pin ne "NULL"} {incr step} {
    set net [$pin getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match {ICG*} $master]} {
      return [$source getName]
    }
    if {![string match {BUF*} $master]} break
    set pin [$source findITerm A]
  }
  return -
}

set kinds {register clock_gate clock_buffer hold_buffer port_buffer tie repair_buffer repair_logic resized_logic logic}
set counts [dict create]
set areas [dict create]
set unit_counts [dict create]
set hold_sinks [dict create]
set dbu [$block getDbUnitsPerMicron]
set cells_file [open $::env(CENSUS_CELLS) w]
foreach inst [$block getInsts] {
  set kind [cell_kind $inst]
  if {$kind in {macro physical}} {
    dict incr counts $kind
    if {$kind eq "macro"} {
      puts $cells_file "[$inst getName]\t[named_unit [$inst getName]]\tmacro\t-"
    }
    continue
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr counts $kind
  dict set areas $kind [expr {[value_or $areas $kind 0.0] + $area}]
  set unit [cell_unit $inst 0]
  dict incr unit_counts "$unit $kind"
  set gate -
  if {$kind eq "register"} {
    set gate [clock_gate_of $inst]
  }
  puts $cells_file "[$inst getName]\t$unit\t$kind\t$gate"
  if {$kind eq "hold_buffer"} {
    dict incr hold_sinks [hold_sink $inst]
  }
}

close $cells_file

# TABLES
set report [open $out w]
puts $report "# kind\tcells\tarea_um2"
set total 0
set total_area 0.0
foreach kind $kinds {
  set count [value_or $counts $kind 0]
  set area [value_or $areas $kind 0.0]
  puts $report [format "%s\t%d\t%.1f" $kind $count $area]
  incr total $count
  set total_area [expr {$total_area + $area}]
}
puts $report [format "placed_cells\t%d\t%.1f" $total $total_area]
puts $report [format "physical\t%d\t-" [value_or $counts physical 0]]
puts $report [format "macro\t%d\t-" [value_or $counts macro 0]]

puts $report ""
puts $report "# unit\t[join $kinds \t]\ttotal"
set units [lsort -unique [lmap key [dict keys $unit_counts] {lindex $key 0}]]
foreach unit $units {
  set row [list $unit]
  set sum 0
  foreach kind $kinds {
    set count [value_or $unit_counts "$unit $kind" 0]
    lappend row $count
    incr sum $count
  }
  lappend row $sum
  puts $report [join $row \t]
}

puts $report ""
puts $report "# hold buffer sink\tcells"
dict for {sink count} $hold_sinks {
  puts $report "$sink\t$count"
}
close $report
