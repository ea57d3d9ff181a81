set block [ord::get_db_block]

# CLOCK DOMAINS
# Registers are found from each clock port through clock gates and buffers
proc domain_registers {port} {
  set block [ord::get_db_block]
  set found {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match {SDFH*} $master] && $pin eq "CLK"} {
        lappend found $inst
      } elseif {[string match {DFF*} $master] && $pin eq "CLK"} {
        lappend found $inst
      } elseif {[string match {ICG*} $master] && $pin eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[string match {BUF*} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set domain_of {}
foreach clock {core_clk ring_clk} {
  foreach inst [domain_registers $clock] {
    dict set domain_of [$inst getName] $clock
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
# Each chain starts and ends at the east edge, where the scan ports are: west along the lower half of its
# band, then back east along the upper half
proc placed {flops} {
  lmap flop $flops {concat [list $flop] [$flop getLocation]}
}

proc snake {flops} {
  set by_y [lsort -integer -index 2 [placed $flops]]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -integer -decreasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 1 [lrange $by_y $half end]]
  lmap entry [concat $lower $upper] {lindex $entry 0}
}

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

set core_chains 8
set core_flops [lsort -integer -index 2 [placed [scan_flops_of core_clk]]]
set chains {}
set count [llength $core_flops]
for {set band 0} {$band < $core_chains} {incr band} {
  set first [expr {$band * $count / $core_chains}]
  set last [expr {($band + 1) * $count / $core_chains - 1}]
  lappend chains [snake [lmap entry [lrange $core_flops $first $last] {lindex $entry 0}]]
}
lappend chains [snake [scan_flops_of ring_clk]]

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
  while {[crosses_domains [lindex $chain end] $clock 3]} {
    set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
  }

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
