# LAYOUT SETTINGS OF THE 2:1 DERIVATIVE (cortes_mc_2x1)
# Read by the stage scripts of the shared flow. The derivations are in the specification, sections Outline and
# Derivative for a 2:1 slot; every place below is in um from the die's lower-left corner.

set layout_name cortes_mc_2x1

# GRADES
# The derivative is offered at 1.1 GHz only, with an integrator SDC for that grade
set grades {1.1}

# OUTLINE
# Release 3.0's netlist places 17,364.8 um2 of instances at the floorplan; at 53% that needs 32,763.8 um2 of
# core. 472 rows (127.44 um) put the die at 2:1, and ceil(32,763.8 / 127.44 / 0.054) = 4,761 sites (257.094 um)
# hold it, so the core starts at 53.00% and the die is 259.254 x 129.600 um with the 1.08 um margins. The slot
# and the specification's limits fix that die, so the netlist with VP9's kernels, AV1's unsigned weights and the
# mode crossing's receiver rule (17,419.8 um2 of instances) starts at 53.17% in the same core
set outline_rows 472
set outline_sites 4761
set outline_margin 1.08
set outline_utilization 0.532
# Die width over height that the floorplan check accepts, about the slot's 2:1
set outline_aspect {1.95 2.05}

# MACROS
# Core: x 1.080 to 258.174, y 1.080 to 128.520. A macro's y is a multiple of 0.048 um (M4 tracks); "flush"
# is within one track of the core edge. Every macro has its pins on its west edge in R0, and MY turns them east.
#  - window pairs flush north (y = 44.496, top 128.496) under the ref_* pins, back to back, each pin edge facing a
#    channel of 8.0 um, as in the 4.5:1 part: west of window 0 (from the core edge), between the pairs, and east
#    of window 3. The band of 43.4 um south of them holds the command intake and its queue.
#  - the transpose column (33.25 um wide) east of the scheduler's region at the middle: bank 1 flush north
#    (y = 81.696), bank 0 flush south (y = 1.104), 33.8 um apart, both facing east, the V side; the tile staging
#    and V window registers lie between and east of them. Its west edge at 135.0 splits the free core about
#    11,460 um2 west (H side, scheduler, intake) to 10,760 um2 east (V side, weighting, packer, ring), near the
#    share of cell area of the two sides (45:55).
#  - the weighting SRAM flush south with its pins facing west, 24 um from the east core edge, as in the 4.5:1
#    part, leaving the east strip to the ring node, the reset synchronizers and the clock entry.
set macro_places {
  fakeram_256x128 0   9.072 44.496 R0
  fakeram_256x128 1  25.792 44.496 MY
  fakeram_256x128 2  50.512 44.496 R0
  fakeram_256x128 3  67.232 44.496 MY
  fakeram7_64x256 0 135.000  1.104 MY
  fakeram7_64x256 1 135.000 81.696 MY
  fakeram_256x64  0 217.458  1.104 R0
}
set channel_max_gap 16.0

# PINS
# groups: each interface in release 3.0's order along its edge (from flow/pins.tcl), spread evenly over the
# span given here, or (scale) at 3.0's places stretched to the longer edge. Name, edge, mode, span, patterns.
#  - cmd_* on the west edge beside the command intake, in the band south of the window SRAMs
#  - ref_* on the north edge over the window pairs and their write channels
#  - pred_* on the south edge over the weighting logic and the output packer, west of and over the weighting SRAM
#  - ring, clocks, resets and scan on the east edge, in 3.0's order and at its places times 127.44 / 86.40
set pin_placement groups
set pin_groups {
  cmd  west  spread   2.000  42.000 {cmd_*}
  ref  north spread   4.000  88.000 {ref_*}
  pred south spread 177.500 234.000 {pred_*}
  east east  scale    0.000   0.000 {*}
}

# POWER GRID
# The same straps as the 4.5:1 part: pitches fit any width, and the M7 supply pins start 2 um in
set grid_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set grid_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set grid_m7 {width 0.544 spacing 0.544 pitch 21.6 offset 2.0}

# SPARE SITES
# The window channels between the pairs and east of the pairs take the small cluster, over the height of the
# window SRAMs only (the band south of them is open): name, west edge, east edge (master, index, side, offset),
# and the macro whose height bounds the span
set spare_channels {
  window      {fakeram_256x128 1 east 0.0} {fakeram_256x128 2 west 0.0} {fakeram_256x128 1}
  window_east {fakeram_256x128 3 east 0.0} {fakeram_256x128 3 east 8.0} {fakeram_256x128 3}
}

# SCAN ORDER
set scan_stripes 4

# CLOCK TREE
set sram_target {slow -25.0 fast -22.0}
set sram_aim {slow -28.0 fast -24.0}
# After the tree stage's repair and after routing, an SRAM clock further than this (ps) from its target at SS or
# FF gets its tap buffer sized again (the repair moved window SRAM 0 by 4.6 ps and routing by up to 24 ps)
set sram_route_window 5.0

# ISSUE LOOP
# The loop's registers: every register of the scheduler (the splitter, the issue state, the first broadcast
# stage and the returns' registers), held in a region of 20 x 20 um west of the transpose column at the middle
# height: x0 y0 x1 y1
set loop_registers {u_scheduler.*}
set loop_region {113.0 54.8 133.0 74.8}
