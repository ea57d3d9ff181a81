set platform $::env(FLOW_HOME)/platforms/asap7
set work $::env(TRIAL_WORK)
set_thread_count $::env(TRIAL_THREADS)
file mkdir $work

# A SMALL TOP AROUND THE ABSTRACT
# One port on each pin edge's layer runs to the block, and one net must cross the die through the block's
# rows, so that the router has to pass over it
set top [open $work/trial_top.v w]
puts $top {module abstract_trial (cmd_valid_in, pred_tvalid_out, core_clk, cross_in, cross_out);
  input cmd_valid_in;
  output pred_tvalid_out;
  input core_clk;
  input cross_in;
  output cross_out;
  cortes_mc u_block (.cmd_valid(cmd_valid_in), .pred_tvalid(pred_tvalid_out), .core_clk(core_clk));
  assign cross_out = cross_in;
endmodule}
close $top

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(TRIAL_LEF)
read_verilog $work/trial_top.v
link_design abstract_trial

# FLOORPLAN
# The block's origin sits on a multiple of 8.64 um, where the M4 and M5 tracks (48 nm), the M7 tracks (64 nm)
# and the rows (270 nm) of the top meet those of the block
set origin 17.28
set block [ord::get_db_block]
set master [[ord::get_db] findMaster cortes_mc]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set die_width [expr {2 * $origin + ceil($width / 8.64) * 8.64}]
set die_height [expr {2 * $origin + ceil($height / 8.64) * 8.64}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set instance [$block findInst u_block]
$instance setOrient R0
$instance setLocation [expr {round($origin * $dbu)}] [expr {round($origin * $dbu)}]
$instance setPlacementStatus FIRM

proc track {offset pitch position} {
  format %.3f [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}
set middle [expr {$origin + $height / 2}]
place_pin -pin_name cmd_valid_in -layer M4 -location [list 0.042 [track 0.012 0.048 [expr {$middle + 8}]]] -pin_size {0.084 0.024}
place_pin -pin_name cross_in -layer M4 -location [list 0.042 [track 0.012 0.048 $middle]] -pin_size {0.084 0.024}
place_pin -pin_name cross_out -layer M4 -location [list [expr {$die_width - 0.042}] [track 0.012 0.048 $middle]] \
  -pin_size {0.084 0.024}
place_pin -pin_name core_clk -layer M4 -location [list [expr {$die_width - 0.042}] [track 0.012 0.048 [expr {$middle + 8}]]] \
  -pin_size {0.084 0.024}
place_pin -pin_name pred_tvalid_out -layer M5 -location [list [track 0.012 0.048 [expr {$die_width - 70}]] 0.042] \
  -pin_size {0.024 0.084}

# SOC GRID
# M8 straps cross the block at the heights of its feed points and M9 straps join them; the block's own M7
# supply pins take vias from M8
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 44.72 -offset [expr {$origin + 22.32}] \
  -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 40.0 -offset 10.0
add_pdn_connect -grid top -layers {M8 M9}
define_pdn_grid -name block -voltage_domains CORE -macro -instances u_block
add_pdn_connect -grid block -layers {M7 M8} -cut_pitch {0.114 0.114}
pdngen

# ROUTING
set_routing_layers -signal M2-M9
global_route
detailed_route -output_drc $work/trial_drc.rpt
write_def $work/trial.def
