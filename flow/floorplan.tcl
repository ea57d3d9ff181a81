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

# OUTLINE
# Rows and sites come from the layout's settings (derivations in the specification, section Outline). A
# netlist that no longer fits the core at the settings' starting utilization stops the stage, so a change of
# the RTL cannot move the outline without notice.
source $::env(FLOW_SETTINGS)
set utilization $outline_utilization
set row_height 0.27
set site_width 0.054
set margin $outline_margin
set rows $outline_rows
set sites $outline_sites
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set needed_area [expr {($cell_area + $macro_area) / $utilization}]
if {$needed_area > $core_width * $core_height} {
  error [format "cells and macros need %.1f um2 of core at %.0f%%, the core has %.1f um2" \
    $needed_area [expr {100.0 * $utilization}] [expr {$core_width * $core_height}]]
}
puts [format "starting utilization %.2f%% of the core" \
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

# Each macro at its place in the settings. SRAM pins lie on M4 at 0.012 um past a multiple of 0.048 um from
# the macro's origin, as the M4 tracks do from the die's, so a place off that grid stops the stage
set m4_pitch 0.048
foreach {master index x y orient} $macro_places {
  set name [lindex [macros_of $master] $index]
  if {$name eq ""} {
    error "no instance $index of $master"
  }
  set steps [expr {$y / $m4_pitch}]
  if {abs($steps - round($steps)) > 1e-6} {
    error "$name at y = $y um, off the M4 track grid"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}
set core_left $margin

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
# The 4.5:1 part keeps the pins where release 1.0 put them (flow/pins.tcl, written from that layout by
# scripts/freeze_pins.py); a derivative places each interface as an ordered group over its consumers
if {$pin_placement eq "table"} {
  source [file dirname [info script]]/pins.tcl
} else {
  source [file dirname [info script]]/pin_groups.tcl
}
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

set strap_pitch [dict get $grid_m5 pitch]
set strap_offset [dict get $grid_m5 offset]
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach layer {M5 M6 M7} {
  set strap [set grid_[string tolower $layer]]
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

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
    if {$gap <= 0 || $gap > $channel_max_gap || $overlap <= 0} continue
    set middle [expr {($west_x1 + $east_x0) / 2.0 - $core_left}]
    set step [expr {round(($middle - $strap_offset - $strap_pitch / 2.0) / $strap_pitch)}]
    set offset [expr {$strap_offset + $strap_pitch / 2.0 + $step * $strap_pitch}]
    lappend channel_straps [format %.3f [expr {$core_left + $offset}]]
    add_pdn_stripe -grid core -layer M5 -width [dict get $grid_m5 width] -spacing [dict get $grid_m5 spacing] \
      -offset $offset -pitch $strap_pitch -number_of_straps 1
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
