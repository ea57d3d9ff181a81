# CONSTRAINTS
# check_setup answers 1 only when every endpoint is constrained and clocked. The resets carry a
# maximum delay in place of an input delay, since they are asynchronous, so that check is left out.
if {![check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks]} {
  error "the constraints leave endpoints unconstrained or registers unclocked"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_boxes {}
set macro_faults 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  if {$status ne "FIRM" && $status ne "LOCKED" && $status ne "COVER"} {
    puts "macro $name is not fixed ($status)"
    incr macro_faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro $name lies outside the core"
    incr macro_faults
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "macro $name is off the manufacturing grid"
    incr macro_faults
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      puts "macro $name overlaps $other"
      incr macro_faults
    }
  }
  lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {$macro_faults > 0} {
  error "$macro_faults macro placement faults"
}

# SUPPLY PINS
# Every supply pin of every instance, macros and taps included, must sit on a supply net of its own kind
set supply_faults 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      incr supply_faults
    }
  }
}
if {$supply_faults > 0} {
  error "$supply_faults supply pins unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS
