# Writes the paths to paths_file and one figure a line to summary_file: setup at the slow corner, hold at
# the fast one, cells and area
proc write_timing_report {paths_file summary_file} {
  report_checks -path_delay max -scenes slow -group_path_count 1 -fields {fanout capacitance slew} -digits 1 > $paths_file
  report_checks -path_delay min -scenes fast -group_path_count 1 -fields {fanout capacitance slew} -digits 1 >> $paths_file
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end >> $paths_file
  report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end >> $paths_file
  report_clock_skew -digits 1 >> $paths_file
  report_design_area >> $paths_file

  set summary [open $summary_file w]
  foreach {name command} {
    setup_wns_ps {report_worst_slack -max -digits 1}
    setup_tns_ps {report_tns -max -digits 1}
    hold_wns_ps {report_worst_slack -min -digits 1}
    hold_tns_ps {report_tns -min -digits 1}
  } {
    with_output_to_variable text $command
    puts $summary "$name [lindex $text end]"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match {TAPCELL*} [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  puts $summary "cells $cells"
  puts $summary [format "cell_area_um2 %.1f" $area]
  close $summary
}
