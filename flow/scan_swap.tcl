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
global_connect

set report [open $out/scan_swap.rpt w]
puts $report "scan_flops [llength $plain_flops]"
close $report
puts "scan flops: [llength $plain_flops]"

write_db $out/scan_swap.odb
