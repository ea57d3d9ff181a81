# LAYOUT SETTINGS OF THE 4.5:1 PART (cortes_mc, cortes_mc_1g2)
# Read by the stage scripts of the shared flow (flow/README in the specification's section Layouts). These are
# the numbers that release 3.2's layout was built with; its final DEF digest is recorded in eco/release_3_2.txt,
# so a change here changes the part in silicon and fails the build.

set layout_name cortes_mc

# GRADES
# Core clock grades in GHz that the part is signed off and offered at, with an integrator SDC for each
set grades {1.1 1.2}

# OUTLINE
# Fixed at RTL freeze from the measured area at 53% starting utilization (specification, section Outline)
set outline_rows 320
set outline_sites 7312
set outline_margin 1.08
set outline_utilization 0.53
# Die width over height that the floorplan check accepts
set outline_aspect {4.05 4.95}

# MACROS
# Master, index among the master's instances in name order, lower-left corner in um, orientation. Every
# macro has its pins on its west edge in R0, and MY turns them east. The window pairs stand back to back with
# 8 um pin channels, the transpose banks face one 10 um channel, and the weighting SRAM faces west; the places
# came from the shares of the free width west of each group (4, 45 and 40%) in release 1.0's floorplan.
set macro_places {
  fakeram_256x128 0  17.496  1.104 R0
  fakeram_256x128 1  34.216  1.104 MY
  fakeram_256x128 2  58.936  1.104 R0
  fakeram_256x128 3  75.656  1.104 MY
  fakeram7_64x256 0 195.210 40.656 MY
  fakeram7_64x256 1 238.460  1.104 R0
  fakeram_256x64  0 356.022  1.104 R0
}
# The widest gap between two macros that still counts as a pin channel walled on both sides
set channel_max_gap 16.0

# PINS
# table: flow/pins.tcl, release 1.0's pin places, frozen
set pin_placement table

# POWER GRID
# M5 and M6 straps in VDD/VSS pairs over the rows, M7 straps as the supply pins
set grid_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set grid_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set grid_m7 {width 0.544 spacing 0.544 pitch 21.6 offset 2.0}

# SPARE SITES
# Congested channels, where a site takes the small cluster: name, west and east edge as the west edge of a macro
# plus an offset (master index edge offset)
set spare_channels {
  window      {fakeram_256x128 1 east 0.0} {fakeram_256x128 2 west 0.0}
  window_east {fakeram_256x128 3 east 0.0} {fakeram_256x128 3 east 8.0}
  transpose   {fakeram7_64x256 0 east 0.0} {fakeram7_64x256 1 west 0.0}
}

# SCAN ORDER
# Gate groups follow placement order along this many horizontal stripes of the core
set scan_stripes 4

# CLOCK TREE
# SRAM clock pins lead their write registers' mean by the target (specification, section SRAM clock taps);
# the tree stage aims earlier by what routing was seen to add
set sram_target {slow -25.0 fast -22.0}
set sram_aim {slow -28.0 fast -24.0}
# After the tree stage's repair and after routing, an SRAM clock further than this (ps) from its target at SS or
# FF gets its tap buffer sized again (routing moved window SRAM 0 15.7 ps early at SS against the tree stage)
set sram_route_window 5.0

# ISSUE LOOP
# The loop's registers: every register of the scheduler (the splitter, the issue state, the first broadcast
# stage and the returns' registers), and the box that holds them; this part was placed without a box
set loop_registers {u_scheduler.*}
set loop_region {}
