source [file dirname [info script]]/libraries.tcl

set out $::env(FLOW_OUT)
read_db $out/floorplan.odb
read_sdc $::env(FLOW_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN TWINS
# The kit's SDFH has only QN, like the DFFHQN that it stands for, so every data connection carries over.
# The flops of the reset synchronizers have asynchronous controls and no scan twin; they stay as they are.
set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[0-9]+_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}

foreach inst $plain_flops {
  regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavor
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

# TEST ENABLE OF THE INFERRED CLOCK GATES
# Synthesis ties the test enable of the gates it infers low, and shift needs every gate open. A tie cell
# left with no load goes.
set inferred_gates 0
foreach inst [$block getInsts] {
  if {![string match {ICG*} [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SE]
  if {[$test_pin getNet] eq $scan_enable} continue
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr inferred_gates
}
foreach inst [$block getInsts] {
  if {[string match {TIELO*} [[$inst getMaster] getName]]} {
    set tie_net [[$inst findITerm L] getNet]
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $tie_net
    }
  }
}
global_connect

set report [open $out/scan_swap.rpt w]
puts $report "scan_flops [llength $plain_flops]"
puts $report "inferred_gates $inferred_gates"
close $report
puts "scan flops: [llength $plain_flops]"

write_db $out/scan_swap.odb
