set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set layout $::env(UNIT_SLACK_LAYOUT)

# SLOW CORNER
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
read_def $layout/final.def
read_spef $layout/final.spef
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/cortes_mc_func.sdc

# WORST SETUP SLACK INTO EACH UNIT'S REGISTERS
set report [open $::env(UNIT_SLACK_OUT) w]
puts $report "unit worst_setup_slack_ps grade $::env(CORE_GRADE)"
foreach unit {u_cmd_intake u_window_buffer u_hside u_scheduler u_tp_buffer u_vside u_weight u_packer u_core_regs u_ring_regs} {
  set pins [get_pins -quiet -of_objects [get_cells -quiet "${unit}.*"] -filter "direction == input"]
  if {[llength $pins] == 0} {
    error "no cells of $unit"
  }
  set worst 1e9
  foreach path [find_timing_paths -to $pins -path_delay max -group_path_count 1 -sort_by_slack] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  puts $report [format "%s %.1f" $unit $worst]
}
close $report
