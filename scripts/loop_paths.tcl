# Worst setup paths of the issue loop at SS, in OpenROAD on a DEF: into the loop's registers and out of them,
# with the full worst path of each. The loop's registers are the layout settings' loop_registers. On the
# placed layout (no SPEF) wires are estimated from placement and clocks are ideal; on the final layout the
# router's SPEF is read and clocks are propagated.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source $::env(FLOW_SETTINGS)

foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach master {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_liberty $lib_dir/$master.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(LOOP_PATHS_DEF)
if {$::env(LOOP_PATHS_SPEF) ne ""} {
  set ::clock_tree_built 1
}
read_sdc [file dirname [info script]]/../constraints/cortes_mc_func.sdc
source $platform/setRC.tcl
if {$::env(LOOP_PATHS_SPEF) ne ""} {
  read_spef $::env(LOOP_PATHS_SPEF)
  set parasitics "SPEF $::env(LOOP_PATHS_SPEF), propagated clocks"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate, ideal clocks"
}

set cells {}
foreach cell [all_registers -cells] {
  foreach pattern $loop_registers {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend cells $cell
      break
    }
  }
}
if {[llength $cells] == 0} {
  error "no register matches the loop registers $loop_registers"
}
set data_pins [get_pins -of_objects $cells -filter "direction == input"]
set clock_pins [get_pins -of_objects $cells -filter "is_clock"]

set report [open $::env(LOOP_PATHS_OUT) w]
puts $report "Issue loop paths at SS, grade $::env(CORE_GRADE) GHz, $::env(LOOP_PATHS_DEF), $parasitics"
puts $report "loop registers: [llength $cells] ($loop_registers)"
foreach {label option pins} [list into -to $data_pins "out of" -from $clock_pins] {
  set paths [find_timing_paths $option $pins -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no timed path $label the loop registers"
  }
  set path [lindex $paths 0]
  puts $report [format "worst setup slack %s the loop registers: %.1f ps (%s to %s)" $label \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
foreach {label option pins} [list into -to $data_pins "out of" -from $clock_pins] {
  puts "worst path $label the loop registers"
  report_checks $option $pins -path_delay max -fields {fanout capacitance slew} -digits 1
}
