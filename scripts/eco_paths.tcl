set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set sram_masters {fakeram_256x128 fakeram7_64x256 fakeram_256x64}
set layout $::env(ECO_PATHS_LAYOUT)

# One corner a session: setup at SS, hold at FF
set process $::env(ECO_PATHS_PROCESS)
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
}
foreach master $sram_masters {
  read_liberty $lib_dir/$master.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
read_def $layout/final.def
read_spef $layout/final.spef
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/cortes_mc_func.sdc

# PATHS THROUGH THE USED SPARES
# Worst path through each used spare's output, setup at SS or hold at FF, then the worst in full. Slack
# comes in the Liberty's time unit, ps
set spares {}
set handle [open $::env(ECO_PATHS_SPARES)]
foreach line [split [read $handle] \n] {
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line ne ""} {
    lappend spares [lindex $line 0]
  }
}
close $handle

set check [expr {$process eq "SS" ? "setup" : "hold"}]
set delay [expr {$process eq "SS" ? "max" : "min"}]
set report [open $::env(ECO_PATHS_OUT) w]
puts $report "# $check at $process, $::env(CORE_GRADE) GHz, worst path through each used spare's output (ps)"
set worst 1e9
foreach spare $spares {
  set output [get_pins -of_objects [get_cells $spare] -filter "direction == output"]
  set path [lindex [find_timing_paths -through $output -path_delay $delay] 0]
  if {$path eq ""} {
    error "$spare: no timed path through [get_full_name $output]"
  }
  set slack [get_property $path slack]
  puts $report [format "%s %s_slack %.1f from %s to %s" $spare $check $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {$slack < $worst} {
    set worst $slack
    set worst_pin $output
  }
}
puts $report [format "worst_%s_ps %.1f" $check $worst]
close $report
report_checks -through $worst_pin -path_delay $delay -fields {capacitance slew fanout} -digits 1 > $::env(ECO_PATHS_OUT).path
if {$worst < 0} {
  error "a path through a used spare fails $check at $process ([format %.1f $worst] ps)"
}
