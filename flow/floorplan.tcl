source [file dirname [info script]]/libraries.tcl

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
read_verilog $::env(FLOW_NETLIST)
link_design cortes_mc
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIZED AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# FROZEN OUTLINE
# Fixed at RTL freeze from the measured cell area at 53% starting utilization (derivation in the
# specification, section Outline). A netlist that no longer fits the core at 53% stops the stage, so a
# change of the RTL cannot move the outline without notice.
set utilization 0.53
set row_height 0.27
set site_width 0.054
set margin 1.08
set rows 320
set sites 7312
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set needed_area [expr {($cell_area + $macro_area) / $utilization}]
if {$needed_area > $core_width * $core_height} {
  error [format "cells and macros need %.1f um2 of core at 53%%, the frozen core has %.1f um2" \
    $needed_area [expr {$core_width * $core_height}]]
}
puts [format "starting utilization %.2f%% of the frozen core" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# TRACKS
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
set_routing_layers -signal M2-M7

# MACROS
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc on_sites {x} {
  global margin site_width
  expr {$margin + round(($x - $margin) / $site_width) * $site_width}
}

set window [macros_of fakeram_256x128]
set transpose [macros_of fakeram7_64x256]
set weighting [macros_of fakeram_256x64]
lassign [master_size fakeram_256x128] window_width
lassign [master_size fakeram7_64x256] transpose_width transpose_height
lassign [master_size fakeram_256x64] weighting_width

# Every macro has its pins on its west edge in R0; MY turns them to the east
set channel 8.0
set transpose_channel 10.0
set core_left $margin
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
set free_width [expr {$core_width - 4 * $window_width - 3 * $channel - 2 * $transpose_width - $transpose_channel - $weighting_width}]

# Share of the free width west of each macro group, from the synthesized area of the units that lie there:
# command intake; row aligner, H lanes and scheduler; V lanes and weighting datapath. The rest, east of the
# weighting SRAM, holds the output packer, the ring and the clock entry.
set share_intake 0.04
set share_hside 0.45
set share_vside 0.40

# SRAM pins lie on M4 at 0.012 um past a multiple of 0.048 um from the macro's origin, as the M4 tracks do
# from the die's, so each macro stands at a multiple of 0.048 um or its pins miss the tracks
set m4_pitch 0.048
proc on_m4_tracks {y direction} {
  global m4_pitch
  set steps [expr {$y / $m4_pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  expr {$steps * $m4_pitch}
}
set macro_bottom [on_m4_tracks $core_bottom up]

set window_left [on_sites [expr {$core_left + $share_intake * $free_width + $channel}]]
set window_orient {R0 MY R0 MY}
set window_x [list $window_left \
  [expr {$window_left + $window_width}] \
  [expr {$window_left + 2 * $window_width + $channel}] \
  [expr {$window_left + 3 * $window_width + $channel}]]
foreach name $window x $window_x orient $window_orient {
  place_macro -macro_name $name -location [list $x $macro_bottom] -orientation $orient -exact
}
set window_right [expr {[lindex $window_x 3] + $window_width + $channel}]

# The transpose SRAMs face one channel, one flush north and one flush south, so their pin columns stand at
# different heights
set transpose_left [on_sites [expr {$window_right + $share_hside * $free_width}]]
place_macro -macro_name [lindex $transpose 0] -orientation MY -exact \
  -location [list $transpose_left [on_m4_tracks [expr {$core_top - $transpose_height}] down]]
set transpose_east [expr {$transpose_left + $transpose_width + $transpose_channel}]
place_macro -macro_name [lindex $transpose 1] -orientation R0 -exact \
  -location [list $transpose_east $macro_bottom]
set transpose_right [expr {$transpose_east + $transpose_width}]

set weighting_left [on_sites [expr {$transpose_right + $share_vside * $free_width}]]
place_macro -macro_name [lindex $weighting 0] -orientation R0 -exact \
  -location [list $weighting_left $macro_bottom]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ROWS AND TAPS
set halo_x 1.0
set halo_y 0.54
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

# PINS
# The pins stay where release 1.0 put them, for the integrator, whatever the netlist now asks of the pin
# placer. The table was written from that layout by scripts/freeze_pins.py.
source [file dirname [info script]]/pins.tcl
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] has no frozen place"
  }
}

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set strap_pitch 5.4
set strap_offset 0.3
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0

# A channel walled by macros on both sides reaches the grid only through M5, so each gets its own pair,
# midway between two regular pairs
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($edge) / $dbu}}]
  }
}
set channel_straps {}
foreach west $macro_boxes {
  foreach east $macro_boxes {
    lassign $west west_x0 west_y0 west_x1 west_y1
    lassign $east east_x0 east_y0 east_x1 east_y1
    set gap [expr {$east_x0 - $west_x1}]
    set overlap [expr {min($west_y1, $east_y1) - max($west_y0, $east_y0)}]
    if {$gap <= 0 || $gap > 2 * $channel || $overlap <= 0} continue
    set middle [expr {($west_x1 + $east_x0) / 2.0 - $core_left}]
    set step [expr {round(($middle - $strap_offset - $strap_pitch / 2.0) / $strap_pitch)}]
    set offset [expr {$strap_offset + $strap_pitch / 2.0 + $step * $strap_pitch}]
    lappend channel_straps [format %.3f [expr {$core_left + $offset}]]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -offset $offset -pitch $strap_pitch -number_of_straps 1
  }
}
puts "channel strap pairs at x = $channel_straps"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand 34 nm apart where the rules want 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# REPORT
set out $::env(FLOW_OUT)
set report [open $out/floorplan.rpt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "core_rows %d" $rows]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "die_aspect %.3f" [expr {$die_width / $die_height}]]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report "channel_straps_um $channel_straps"
close $report

write_db $out/floorplan.odb
write_def $out/floorplan.def
