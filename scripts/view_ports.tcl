set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set work $::env(VIEW_CHECK_WORK)
set side $::env(VIEW_CHECK_SIDE)
set process $::env(VIEW_CHECK_PROCESS)

# LIBERTY OF ONE CORNER
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
}

# FLAT BLOCK OR MODEL
# The flat block is the routed layout with its parasitics and the block's own constraints, as sign-off
# times it. The model stands in a wrapper whose ports run straight to the block's pins, under the
# integrator's constraints.
if {$side eq "flat"} {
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
  read_def $::env(VIEW_CHECK_DEF)
  read_spef $::env(VIEW_CHECK_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_CHECK_SDC)
  read_spef $::env(VIEW_CHECK_SPEF)

  # The timer passes no clock edge through the kit's clock gate while its SE pin is held at 1, which leaves
  # every register behind a gate untimed in shift. The shift case is therefore held at the scan flops' own
  # SE pins, where scan_en ends besides the gates, and the gates pass the clock. The port itself stays a
  # constant of the mode, so its paths to the gates are not timed.
  if {$::env(VIEW_CHECK_MODE) eq "shift"} {
    set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
    set_false_path -from [get_ports scan_en]
  }
} else {
  read_liberty $::env(VIEW_CHECK_MODEL)
  read_verilog $work/cortes_mc_wrapper.v
  link_design cortes_mc_wrapper
  set cortes_mc_corner $process
  read_sdc $::env(VIEW_CHECK_SDC)
}

# WORST SLACK AT EACH PORT
# Setup and hold of the worst path from an input or to an output, in ps; "none" where no path is timed
proc worst_slack {port direction delay} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  }
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  format %.2f $worst
}

set table [open $::env(VIEW_CHECK_TABLE) w]
set names {}
foreach port [get_ports *] {
  dict set names [get_full_name $port] $port
}
foreach name [lsort -dictionary [dict keys $names]] {
  if {$name in {core_clk ring_clk}} {
    continue
  }
  set port [dict get $names $name]
  set direction [get_property $port direction]
  puts $table "$name [worst_slack $port $direction max] [worst_slack $port $direction min]"
}
close $table
