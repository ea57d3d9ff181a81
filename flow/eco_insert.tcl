source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/eco_common.tcl

# The router's Tcl starts with an empty auto_path, so the system Tcl's search path is borrowed for tcllib
if {[catch {package require json}]} {
  lappend auto_path {*}[exec tclsh << {puts $auto_path}]
  package require json
}

set out $::env(FLOW_OUT)
set base $::env(ECO_BASE)
read_db $base/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set changes_file [open $::env(ECO_CHANGES)]
set changes [json::json2dict [read $changes_file]]
close $changes_file
foreach key {cells removed nets connections clocks scan} {
  if {![dict exists $changes $key]} {
    error "the change file has no \"$key\" list"
  }
}

# FLOW CONSTRAINTS
# As in the tree stage: the functional constraints with scan_en free for hold, so that repair covers the
# shift paths of the new flops too
set func_sdc [open $::env(FLOW_SDC)]
set text [read $func_sdc]
close $func_sdc
set free_scan_enable "# Scan enable is timed for hold only, its setup being that of shift mode\nset_false_path -setup -from \[get_ports scan_en\]"
if {![regsub -line {^set_case_analysis 0 \[get_ports scan_en\]$} $text $free_scan_enable text]} {
  error "the functional constraints no longer hold scan_en by case analysis"
}
set copy [open $out/flow.sdc w]
puts -nonewline $copy $text
close $copy

# NAMES
# The change file gives names as the netlist writes them, without the escapes that the database keeps
# around brackets in flattened names
proc escaped {name} {
  if {[string first "\\" $name] >= 0} {
    return $name
  }
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [escaped $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no instance $name in the layout"
}

proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [escaped $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "no net $name in the layout"
}

proc find_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nets whose pins change are routed again. A net that only gains pins keeps its wires, which the router
# extends, so that clock leaves and long nets keep the shape they had; one that loses a pin, and every new
# net, is routed afresh. A net left without pins goes.
set touched {}
proc touch {net {how keep}} {
  global touched
  if {$net ne "NULL" && !([dict exists $touched $net] && [dict get $touched $net] eq "clear")} {
    dict set touched $net $how
  }
}

# NEW CELLS AND NETS
set new_cells {}
foreach entry [dict get $changes cells] {
  set name [escaped [dict get $entry name]]
  if {[$block findInst $name] ne "NULL"} {
    error "instance $name exists already"
  }
  set master [$db findMaster [dict get $entry master]]
  if {$master eq "NULL"} {
    error "no master [dict get $entry master] for $name"
  }
  lappend new_cells [odb::dbInst_create $block $master $name]
}
foreach entry [dict get $changes nets] {
  set name [escaped [dict get $entry name]]
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  touch [odb::dbNet_create $block $name] clear
}

# CONNECTIONS
# A constant input gets a tie cell of its own, placed beside the pin's cell
set ties 0
set reconnected {}
foreach entry [dict get $changes connections] {
  set inst [find_inst [dict get $entry inst]]
  set iterm [find_pin $inst [dict get $entry pin]]
  set net_name [dict get $entry net]
  if {$net_name in {<const0> <const1>}} {
    lassign [expr {$net_name eq "<const0>" ? {TIELOx1_ASAP7_75t_L L} : {TIEHIx1_ASAP7_75t_L H}}] tie_master tie_pin
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] eco_tie_$ties]
    set net [odb::dbNet_create $block eco_tie_net_$ties]
    [$tie findITerm $tie_pin] connect $net
    lappend new_cells $tie
    incr ties
  } else {
    set net [find_net $net_name]
  }
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    touch $old_net clear
    $iterm disconnect
    if {[lsearch -exact $new_cells $inst] < 0} {
      lappend reconnected "[$inst getName]/[dict get $entry pin]"
    }
  }
  $iterm connect $net
  touch $net
}

# REMOVED CELLS
# A listed cell must have lost every load to the change, unless the load goes too
set removed_names {}
foreach entry [dict get $changes removed] {
  dict set removed_names [[find_inst [dict get $entry name]] getName] 1
}
foreach entry [dict get $changes removed] {
  set inst [find_inst [dict get $entry name]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load ne $iterm && ![dict exists $removed_names [[$load getInst] getName]]} {
          error "[$inst getName] is listed as removed, but [$net getName] still drives [[$load getInst] getName]"
        }
      }
      if {[llength [$net getBTerms]]} {
        error "[$inst getName] is listed as removed, but [$net getName] still drives a port"
      }
    }
    touch $net clear
  }
}
foreach entry [dict get $changes removed] {
  odb::dbInst_destroy [find_inst [dict get $entry name]]
}

# Nets that the change left without any pin are removed; one with loads but no driver is an error
set dropped_nets 0
set undriven {}
set unloaded {}
foreach net [dict keys $touched] {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins == 0} {
    dict unset touched $net
    odb::dbNet_destroy $net
    incr dropped_nets
    continue
  }
  if {[llength [$net getBTerms]]} continue
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers == 0} {
    lappend undriven [$net getName]
  } elseif {$loads == 0} {
    lappend unloaded [$net getName]
  }
}
if {[llength $undriven]} {
  error "nets with loads but no driver after the change: $undriven"
}
global_connect

# PLACEMENT
# Each new cell starts at the mean place of what it connects to: the pins of placed cells on small nets,
# and the starting places of the new cells that it shares nets with. A net of more than 16 pins counts only
# by its driver, and only for a cell that has nothing else. A flop behind a clock gate is drawn three times
# as hard to the register whose branch it joins, because a gated branch has few leaves, often one, and a
# long clock wire to it costs skew that the rest of its registers do not see.
set branches {}
foreach entry [dict get $changes clocks] {
  set branch [dict get $entry branch]
  if {$branch ne "null" && $branch ne ""} {
    dict set branches [[find_inst [dict get $entry inst]] getName] [find_inst $branch]
  }
}
set anchors {}
set neighbours {}
foreach inst $new_cells {
  set points {}
  set fallback {}
  set linked {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set others [lmap other [$net getITerms] {expr {[$other getInst] eq $inst ? [continue] : $other}}]
    set placed [lmap other $others {expr {[[$other getInst] isPlaced] ? $other : [continue]}}]
    foreach other $others {
      if {![[$other getInst] isPlaced]} {
        lappend linked [$other getInst]
      }
    }
    if {[llength $others] <= 16} {
      foreach other $placed {
        lappend points [location [$other getInst]]
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [[$driver getInst] isPlaced]} {
        lappend fallback [location [$driver getInst]]
      }
    }
  }
  if {[llength $points] == 0} {
    set points $fallback
  }
  dict set anchors $inst $points
  dict set neighbours $inst [lsort -unique $linked]
}
set targets {}
for {set sweep 0} {$sweep < 30} {incr sweep} {
  set next {}
  foreach inst $new_cells {
    set points [dict get $anchors $inst]
    foreach other [dict get $neighbours $inst] {
      if {[dict exists $targets $other]} {
        lappend points [dict get $targets $other]
      }
    }
    if {[dict exists $branches [$inst getName]]} {
      set branch_point [location [dict get $branches [$inst getName]]]
      set weight [expr {max(1, 3 * [llength $points])}]
      for {set copy 0} {$copy < $weight} {incr copy} {
        lappend points $branch_point
      }
    }
    if {[llength $points] == 0} continue
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    dict set next $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  set targets $next
}
foreach inst $new_cells {
  if {![dict exists $targets $inst]} {
    error "[$inst getName] connects to no placed cell"
  }
  lassign [dict get $targets $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
step_time eco_placement {
  set fillers_removed [place_among_locked $new_cells $out/eco_place_drc.rpt]
}
check_placement
set displacements {}
foreach inst $new_cells {
  lappend displacements [expr {double([distance [location $inst] [dict get $targets $inst]]) / $dbu}]
}

# CLOCKS
# The branch of a register is the part of its tree below the nearest clock gate, or below the port where
# it has none. Its leaves are the nets in it that drive registers.
proc is_clock_buffer {inst} {
  string match {BUF*} [[$inst getMaster] getName]
}

proc is_register {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[$master isSequential] && ![string match {ICG*} [$master getName]] && ![$master isBlock]
    && [[$iterm getMTerm] getName] eq "CLK"}
}

proc branch_root {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return $net
    }
    set driver [[$net getFirstOutput] getInst]
    if {![is_clock_buffer $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc leaves_below {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_clock_buffer [$iterm getInst]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[is_register $iterm]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves [list $net $registers]
    }
  }
  return $leaves
}

proc nearest_pin_distance {net point} {
  set best {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set pin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set length [distance $pin $point]
    if {$best eq {} || $length < $best} {
      set best $length
    }
  }
  return $best
}

# A leaf takes new flops up to a quarter of its registers, or two, while the branch has a leaf with room
set clock_report {}
set clock_loads {}
foreach entry [dict get $changes clocks] {
  set flop [find_inst [dict get $entry inst]]
  set domain [dict get $entry domain]
  set branch [dict get $entry branch]
  if {$branch eq "null" || $branch eq ""} {
    set root [[$block findBTerm $domain] getNet]
    set kind ungated
  } else {
    set root [branch_root [[find_pin [find_inst $branch] CLK] getNet]]
    set kind "branch of [$root getName]"
  }
  # A gated branch must still come from the named domain
  set source $root
  while {[llength [$source getBTerms]] == 0} {
    set gate [[$source getFirstOutput] getInst]
    set source [[$gate findITerm [expr {[is_clock_buffer $gate] ? "A" : "CLK"}]] getNet]
    set source [branch_root $source]
  }
  if {[[lindex [$source getBTerms] 0] getName] ne $domain} {
    error "the branch of $branch is clocked by [[lindex [$source getBTerms] 0] getName], not $domain"
  }
  set point [location $flop]
  set best {}
  foreach candidate [leaves_below $root] {
    lassign $candidate leaf registers
    set length [nearest_pin_distance $leaf $point]
    set added [expr {[dict exists $clock_loads $leaf] ? [dict get $clock_loads $leaf] : 0}]
    set cost [list [expr {$added >= max(2, $registers / 4)}] $length]
    if {$best eq {} || [lindex $cost 0] < [lindex $best 2] \
        || ([lindex $cost 0] == [lindex $best 2] && $length < [lindex $best 1])} {
      set best [list $leaf $length [lindex $cost 0]]
    }
  }
  if {$best eq {}} {
    error "no leaf net found for [$flop getName] in $domain ($kind)"
  }
  lassign $best leaf length
  dict incr clock_loads $leaf
  set clock_pin [find_pin $flop [dict get $entry pin]]
  touch [$clock_pin getNet] clear
  $clock_pin connect $leaf
  touch $leaf
  lappend clock_report [format "%s %s %s %s %.1f" [$flop getName] $domain $kind [$leaf getName] [expr {double($length) / $dbu}]]
}

# SCAN ENABLE
# Each new flop takes the scan enable net of the nearest existing scan flop
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match {SDFH*} [[$inst getMaster] getName]] && [lsearch -exact $new_cells $inst] < 0} {
    lappend scan_flops [list $inst [location $inst]]
  }
}
foreach entry [dict get $changes scan] {
  set flop [find_inst [dict get $entry inst]]
  set point [location $flop]
  set nearest {}
  foreach candidate $scan_flops {
    set length [distance [lindex $candidate 1] $point]
    if {$nearest eq {} || $length < [lindex $nearest 1]} {
      set nearest [list [lindex $candidate 0] $length]
    }
  }
  set enable [[find_pin [lindex $nearest 0] SE] getNet]
  [find_pin $flop SE] connect $enable
  touch $enable
}

# SCAN CHAINS
# Each chain is read back from the netlist, from its first flop through the SI pins, and checked against
# the base report. Repair has put buffers, delay cells and inverter pairs on some shift paths. A new flop goes between the two neighbours of its domain's chains that lengthen the
# chain least, so that no chain changes its ends.
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName]/SI is unconnected"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match {SDFH*} $master]} {
      return $inst
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      error "[[$iterm getInst] getName]/SI is driven through $master"
    }
    set net [[$inst findITerm A] getNet]
  }
}

set successor {}
foreach entry $scan_flops {
  set flop [lindex $entry 0]
  set source [scan_source [$flop findITerm SI]]
  if {$source ne {}} {
    dict set successor $source $flop
  }
}

set chains {}
set base_report [open $base/scan_chains.rpt]
foreach line [split [read $base_report] \n] {
  if {$line eq ""} continue
  if {![regexp {^chain (\d+) (\S+) length (\d+) first (\S+) last (\S+)$} $line -> index domain length first last]} {
    error "unreadable line in $base/scan_chains.rpt: $line"
  }
  set flop [find_inst $first]
  set flops [list $flop]
  while {[dict exists $successor $flop]} {
    set flop [dict get $successor $flop]
    lappend flops $flop
  }
  if {[llength $flops] != $length || [[lindex $flops end] getName] ne [[find_inst $last] getName]} {
    error "chain $index runs over [llength $flops] flops to [[lindex $flops end] getName], not $length to $last"
  }
  lappend chains [list $index $domain $flops]
}
close $base_report

set stitch_report {}
foreach entry [dict get $changes scan] {
  set flop [find_inst [dict get $entry inst]]
  set domain [dict get $entry domain]
  set point [location $flop]
  set best {}
  set chain_index 0
  foreach chain $chains {
    lassign $chain index chain_domain flops
    if {$chain_domain eq $domain} {
      set previous_point [location [lindex $flops 0]]
      for {set position 1} {$position < [llength $flops]} {incr position} {
        set next_point [location [lindex $flops $position]]
        set cost [expr {[distance $previous_point $point] + [distance $point $next_point] \
          - [distance $previous_point $next_point]}]
        if {$best eq {} || $cost < [lindex $best 2]} {
          set best [list $chain_index $position $cost]
        }
        set previous_point $next_point
      }
    }
    incr chain_index
  }
  if {$best eq {}} {
    error "no $domain chain for [$flop getName]"
  }
  lassign $best chain_index position cost
  lassign [lindex $chains $chain_index] index chain_domain flops
  set after [lindex $flops $position]
  set shift_in [[$after findITerm SI] getNet]
  set shift_out [[find_pin $flop QN] getNet]
  if {$shift_out eq "NULL"} {
    set shift_out [odb::dbNet_create $block "scan_[$flop getName]_QN"]
    [$flop findITerm QN] connect $shift_out
  }
  [find_pin $flop SI] connect $shift_in
  if {[lsearch -exact $new_cells $after] < 0} {
    lappend reconnected "[$after getName]/SI"
  }
  [$after findITerm SI] disconnect
  [$after findITerm SI] connect $shift_out
  touch $shift_in clear
  touch $shift_out
  lset chains $chain_index 2 [linsert $flops $position $flop]
  lappend stitch_report [format "%s chain %d between %s and %s, %.1f um added" [$flop getName] $index \
    [[lindex $flops [expr {$position - 1}]] getName] [$after getName] [expr {double($cost) / $dbu}]]
}

set report [open $out/scan_chains.rpt w]
foreach chain $chains {
  lassign $chain index domain flops
  puts $report [format "chain %d %s length %d first %s last %s" $index $domain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

# PIN CHECK
# Every input of a new cell must be driven, the flops' clock, enable and scan input included
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is left unconnected"
    }
  }
}

# DATABASE AND LISTS
write_db $out/eco_insert.odb

write_fillers $out/eco_fillers.txt $fillers_removed

set nets_file [open $out/eco_nets.txt w]
foreach line [lsort [lmap {net how} $touched {list [$net getName] $how}]] {
  puts $nets_file $line
}
close $nets_file

# The new cells and those whose pins the change moved to other nets, which the closing repair may change
set cells_file [open $out/eco_cells.txt w]
foreach inst $new_cells {
  puts $cells_file "[$inst getName] added"
}
set reconnected_cells [lsort -unique [lmap pin $reconnected {regsub {/[^/]+$} $pin {}}]]
foreach name $reconnected_cells {
  puts $cells_file "$name reconnected"
}
close $cells_file

set kinds {}
foreach inst $new_cells {
  dict incr kinds [[$inst getMaster] getName]
}
set summary [open $out/eco_insert.rpt w]
puts $summary "cells_added [llength $new_cells]"
puts $summary "tie_cells $ties"
puts $summary "cells_removed [dict size $removed_names]"
puts $summary "nets_removed $dropped_nets"
puts $summary "nets_touched [dict size $touched]"
puts $summary "pins_reconnected [llength $reconnected]"
puts $summary "fillers_removed [llength $fillers_removed]"
puts $summary [format "displacement_max_um %.2f" [tcl::mathfunc::max 0 {*}$displacements]]
puts $summary [format "displacement_mean_um %.2f" [expr {[llength $displacements] ? \
  [tcl::mathop::+ {*}$displacements] / [llength $displacements] : 0}]]
dict for {master count} $kinds {
  puts $summary "added $master $count"
}
foreach pin $reconnected {
  puts $summary "reconnected $pin"
}
foreach net $unloaded {
  puts $summary "unloaded_net $net"
}
foreach line $clock_report {
  puts $summary "clock $line"
}
foreach line $stitch_report {
  puts $summary "scan $line"
}
close $summary
