set block [ord::get_db_block]

# CLOCK DOMAINS
# Registers are found from each clock port through clock gates and buffers, each with the gate it sits behind
proc domain_registers {port} {
  set block [ord::get_db_block]
  set found {}
  set nets [list [list [[$block findBTerm $port] getNet] $port]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net gate
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match {SDFH*} $master] && $pin eq "CLK"} {
        lappend found $inst $gate
      } elseif {[string match {DFF*} $master] && $pin eq "CLK"} {
        lappend found $inst $gate
      } elseif {[string match {ICG*} $master] && $pin eq "CLK"} {
        lappend nets [list [[$inst findITerm GCLK] getNet] [$inst getName]]
      } elseif {[string match {BUF*} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] $gate]
      }
    }
  }
  return $found
}

set domain_of {}
set gate_of {}
foreach clock {core_clk ring_clk} {
  foreach {inst gate} [domain_registers $clock] {
    dict set domain_of [$inst getName] $clock
    dict set gate_of [$inst getName] $gate
  }
}

# SYNCHRONIZER FIRST STAGES
# A register whose data comes from a register of the other clock within a few gates is the first stage of a
# synchronizer; a chain ending there would feed the scan output from a metastable node
proc crosses_domains {inst clock depth} {
  global domain_of
  set net [[$inst findITerm D] getNet]
  set nets [list [list $net $depth]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net left
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    set name [$source getName]
    if {[dict exists $domain_of $name]} {
      if {[dict get $domain_of $name] ne $clock} {
        return 1
      }
      continue
    }
    if {$left == 0} continue
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        lappend nets [list [$iterm getNet] [expr {$left - 1}]]
      }
    }
  }
  return 0
}

# CHAIN ORDER
# A hop between flops behind different clock gates, or between gated and ungated flops, spans two clock
# branches and takes hold cells in shift mode. So the flops behind one gate follow each other, and the gate
# groups follow placement order along horizontal stripes of the core (four in the 4.5:1 part; the count is the
# layout's setting), taken east to west and back from the scan ports at the east edge. Ungated flops share no
# gate and are taken in tiles of the stripe.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_SETTINGS)
set stripes $scan_stripes
set stripe_height [expr {double([$core dy]) / $stripes}]
set tile_width [expr {25.0 * $dbu}]
set sub_stripe_height [expr {6.0 * $dbu}]

proc scan_flops_of {clock} {
  global domain_of
  set block [ord::get_db_block]
  set flops {}
  dict for {name domain} $domain_of {
    set inst [$block findInst $name]
    if {$domain eq $clock && [string match {SDFH*} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc stripe_of {y} {
  global core stripe_height stripes
  expr {min($stripes - 1, int(($y - [$core yMin]) / $stripe_height))}
}

proc group_order {flops clock} {
  global gate_of tile_width sub_stripe_height
  set members {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set group [dict get $gate_of [$flop getName]]
    if {$group eq $clock} {
      set group "$clock [stripe_of $y] [expr {int($x / $tile_width)}]"
    }
    dict lappend members $group [list $flop $x $y]
  }

  set groups {}
  dict for {group entries} $members {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $entries {
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set x [expr {$sum_x / [llength $entries]}]
    set stripe [stripe_of [expr {$sum_y / [llength $entries]}]]
    set direction [expr {$stripe % 2 ? 1 : -1}]
    lappend groups [list $group $stripe [expr {$direction * $x}] $direction]
  }
  set groups [lsort -real -index 2 $groups]
  set groups [lsort -integer -index 1 $groups]

  set order {}
  foreach group $groups {
    lassign $group name stripe position direction
    set entries [dict get $members $name]
    set bottom [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 2}]]
    set keyed {}
    foreach entry $entries {
      lassign $entry flop x y
      set row [expr {int(($y - $bottom) / $sub_stripe_height)}]
      set sign [expr {$row % 2 ? -$direction : $direction}]
      lappend keyed [list $flop $row [expr {$sign * $x}]]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    lappend order {*}[lmap entry $keyed {lindex $entry 0}]
  }
  return $order
}

set core_chains 8
set core_order [group_order [scan_flops_of core_clk] core_clk]
set chains {}
set count [llength $core_order]
for {set band 0} {$band < $core_chains} {incr band} {
  set first [expr {$band * $count / $core_chains}]
  set last [expr {($band + 1) * $count / $core_chains - 1}]
  lappend chains [lrange $core_order $first $last]
}
lappend chains [group_order [scan_flops_of ring_clk] ring_clk]

# CHAIN ENDS
# A chain that would end on a synchronizer's first stage runs the other way. If both ends are such stages, the
# stages at the end go ahead of the gate run before them, which keeps every gate run whole.
proc chain_end {chain clock} {
  global gate_of
  if {![crosses_domains [lindex $chain end] $clock 3]} {
    return $chain
  }
  set chain [lreverse $chain]
  if {![crosses_domains [lindex $chain end] $clock 3]} {
    return $chain
  }
  set last [expr {[llength $chain] - 1}]
  while {$last >= 0 && [crosses_domains [lindex $chain $last] $clock 3]} {
    incr last -1
  }
  if {$last < 0} {
    error "every register of a $clock chain is a synchronizer's first stage"
  }
  set gate [dict get $gate_of [[lindex $chain $last] getName]]
  set start $last
  while {$start > 0 && [dict get $gate_of [[lindex $chain [expr {$start - 1}]] getName]] eq $gate} {
    incr start -1
  }
  concat [lrange $chain 0 [expr {$start - 1}]] [lrange $chain [expr {$last + 1}] end] [lrange $chain $start $last]
}

# STITCHING
proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

set scan_out_gate [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set scan_mode_net [[$block findBTerm scan_mode] getNet]
if {$scan_mode_net eq "NULL"} {
  error "scan_mode has no net to gate the scan outputs"
}
set report [open $::env(FLOW_OUT)/scan_chains.rpt w]
set index 0
foreach chain $chains {
  set clock [expr {$index < $core_chains ? "core_clk" : "ring_clk"}]
  set chain [chain_end $chain $clock]

  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [net_of [$flop findITerm QN]]
  }

  # The port buffer of each scan output becomes an AND with scan_mode, so that scan_out stays 0 in
  # functional mode, as in the RTL, whatever the unreset data register at the chain's end holds
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set buffer [[$port_net getFirstOutput] getInst]
  if {![string match {BUF*} [[$buffer getMaster] getName]]} {
    error "scan_out\[$index\] is not driven by a port buffer"
  }
  set tie_net [[$buffer findITerm A] getNet]
  set gate [odb::dbInst_create $block $scan_out_gate "scan_out_gate_$index"]
  set location [$buffer getLocation]
  $gate setLocation [lindex $location 0] [lindex $location 1]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode_net
  [$buffer findITerm Y] disconnect
  [$gate findITerm Y] connect $port_net
  odb::dbInst_destroy $buffer
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[$tie_net getFirstOutput] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  puts $report [format "chain %d %s length %d first %s last %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report

# SUPPLIES OF THE NEW GATES
global_connect
