Speed grade at 1.2 GHz
======================

Release 2.0 is one layout signed off at two grades, 1.1 GHz against the specification's limits (``cortes_mc``)
and 1.2 GHz against the grade's limits (``cortes_mc_1g2``), in release 1.2's outline and pins. Release 1.2's
function (the window framing check) moved from its patches into ``rtl/`` and ``tb/``, and the layout is built by
the full flow from that RTL. The specification's section Speed grade at 1.2 GHz holds the plan and the grade's
budgets.

Attempt 0, the baseline
-----------------------

We built release 1.2's RTL with the flow as it stood and the 1.2 GHz constraints, so synthesis, placement,
the tree stage, routing and the ECO stage all worked against 833.3 ps with 25.0 ps of setup uncertainty. The
only changes to the flow were the grade variable in the constraints and the shift mode's bounds of 833.3 ps.
The build of commit ``862e45f`` at 8 threads gave the same synthesized netlist and the same final DEF, byte for
byte, as this first build from the working tree, so every figure below belongs to that commit.

Setup at SS in func, from the flow's own timer except the sign-off row (the stage's estimate of wires):

==========================================  ========  ========  =====================================
Stage                                       WNS (ps)  TNS (ps)  Endpoints below 0, 25 and 50 ps
==========================================  ========  ========  =====================================
placement, ideal clocks                     +26.7     0         0, 0, 182
clock tree, repaired, placement wires       +9.9      0         0, 82, 446
global route, before its repair             -102.8    -128.6    7, 200, 603
global route, repaired                      +10.5     0         0 below 0
routed, extracted, after the ECO stage      +16.5     0         0, 37, 409
sign-off, SS func (1.2 GHz)                 +21.2     0         hold +3.2 ps at FF
==========================================  ========  ========  =====================================

The endpoints below 50 ps by unit, after routing: V lanes 223 (worst +17.1 ps), weighting 77 (+25.2), H lanes
72 (+16.5), the H side's own registers 34 (+18.0), the packer 2 (+19.0, both from the ``pred_tready`` port) and
the scheduler 1 (+49.5). Nothing else comes within 50 ps: no SRAM pin, no clock gate enable and no crossing.

The worst path after routing is lane arithmetic, from an aligner lane register into a product register of H
lane 1, about 20 cells of full adders and majority gates:

::

  Startpoint: u_hside.u_aligner.g_three.lane_view[141]$_DFFE_PP_
  Endpoint: u_hside.u_filter.g_lane[1].u_lane.product[6][15]$_DFF_P_
      327.4  clock network delay (propagated)
      469.9 ^ u_hside.u_aligner.g_three.lane_view[141]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)   fanout 11
      657.8 ^ _076231_/CON (FAx1_ASAP7_75t_L)
      ...
     1064.5 ^ u_hside.u_filter.g_lane[1].u_lane.product[6][15]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     1081.0   data required time (833.3 + 277.5 - 25.0 + 35.1 CRPR - 40.0 setup)
       16.5   slack (MET)

The one deep failure on the way was a port path before the global route's repair. The tree stage's hold repair
had turned the port buffer of ``cmd_data[19]`` into a delay cell, and it drove the 100 um wire to the command
intake alone:

::

  Startpoint: cmd_data[19] (input port clocked by core_clk)
      812.6 ^ input external delay (455.0 after the mean register arrival)
      988.7 ^ input14538/Y (HB1xp67_ASAP7_75t_R)    174.7 ps into 15.2 fF, slew 347 ps
     1148.3 ^ _080754_/Y (AND2x2_ASAP7_75t_R)       159.6 ps into 22.7 fF
     1166.4 ^ u_cmd_intake.held_data[19]$_SDFFE_PP0P_/D
     -102.8   slack (VIOLATED)

Repair on the global routes buffered it, and the other six failures then, aligner row registers behind a
read-select register with a fan-out of 23, by up to 7.1 ps. The stage ended at +10.5 ps with no overflow.

At sign-off the worst path at 1.2 GHz is a port path, from ``pred_tready`` through the packer's beat count, a
four-bit carry chain, and a hold cell that the input's minimum delay of 0 ps asks for:

::

  Startpoint: pred_tready (input port clocked by core_clk)
  Endpoint: u_packer.count[4]$_SDFF_PP0_
      0.3358 ^ u_vside.u_filter.g_lane[2].u_lane.second_sum[7]$_DFF_P_/CLK   (the mean arrival's reference)
      0.7458 ^ input external delay
      0.7653 ^ input14609/Y (BUFx3_ASAP7_75t_SL)
      0.8449 v _079759_/CON (FAx1_ASAP7_75t_L)
      ...
      1.0167 v _079771_/Y (AO33x2_ASAP7_75t_L)
      1.0505 v hold18240/Y (HB1xp67_ASAP7_75t_R)
      1.0717   data required time
      0.0212   slack (MET)

The lanes follow within 5 ps (the H side's horizon at +23.6 ps, a V lane product at +24.9 ps).

The global route of the tree stage fills 13% of the tracks on M2 to M7, the most on M6 (22%) and M4 (19%), and
3.9% of the die is above what the detailed router can fill, the tightest gcells at 120%. The map shows where:
the channel between the second and third window SRAMs, the strip east of the window SRAMs and the channel
between the two transpose SRAMs, each against a macro wall. The detailed route ended with no violation.

.. image:: congestion.png
   :alt: global route demand against track capacity, blue empty to red full, macros outlined in white

.. image:: routed.png
   :alt: routed layout of release 2.0

The map is ``make congestion`` (``scripts/congestion_map.py``): each net's guides counted once per gcell and
layer, against the mean tracks per gcell that the router reports for each layer, summed over M2 to M7. It is
our own reading of the guides, not the router's gcell capacities, which are not written out, so it shows where
the demand lies rather than exact overflow.

Decision
--------

Attempt 0 meets setup at both grades with 21.2 ps at SS at 1.2 GHz, so no RTL, floorplan, clock or repair
change was made, and attempts 1 to 3 were not needed. The candidates that the paths point to, with their cycle
costs, stand in the specification's section Speed grade at 1.2 GHz. The repair chose SLVT for 10.1% of the
cells on its own. Of the 2,732 hold cells, 1,496 stand in front of scan inputs, and one path within 25 ps of
setup passes a hold cell, the ``pred_tready`` path above, whose cell serves a functional input, not a chain;
so the chain order was left as it is.

Sign-off
--------

Sign-off at 1.2 GHz on this layout (``signoff run signoff/cortes_mc_1g2.toml --record``) passed 27 checks and
failed one:

::

  FAIL  crossings    7 of 8 items passed, 80 s
        fail unlisted/func: 16 crossings with no [[crossing]] entry: u_status_crossing.held_data[58] (core_clk)
        to u_ring_regs.window_error_count[9] (ring_clk).

The shared part of the two configurations had been taken from release 1.1's configuration, whose status
word crossing did not list the ring copy of WINDOW_ERROR_COUNT that release 1.2 added. The entry now lists it,
as release 1.2's configuration did.

Sign-off at 1.1 GHz on the same layout (``signoff run signoff/cortes_mc.toml --record``, on the build of
``3795cad``, whose final DEF is ``862e45f``'s) passed whole:

::

  PASS  slack        42 of 42 items passed, 376 s
  PASS  crossings    8 of 8 items passed, 275 s
  figures: ... power_mw=51.63 period_ns=0.909 setup_slack_ns=0.094556 hold_slack_ns=0.003175 ...
  SIGNOFF PASS cortes_mc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The skew script on the same layout, ``make clock-skew CLOCK_SKEW_LIMIT_PS=73``:

::

  slow  skew 29.5 ps (295.4 at u_hside.u_stage.stripe_valid[1]$_SDFFE_PP0P_/CLK to 324.9 at
        u_window_buffer.read_word[0][19]$_DFFE_PP_/CLK), SRAM clocks 309.0 304.8 304.6 303.4 314.9 310.7 305.0
  slow  worst port register 7.0 ps from the mean at u_window_buffer.fill_pending$_SDFF_PP0_
  fast  skew 17.6 ps (177.6 at u_hside.u_stage.stripe_valid[1]$_SDFFE_PP0P_/CLK to 195.2 at
        u_window_buffer.read_word[2][51]$_DFFE_PP_/CLK), SRAM clocks 183.7 180.7 180.6 179.8 184.2 180.8 181.0
  PASS clock skew (limits: skew 73 ps, port registers 40.0 ps from the mean)

The timing models, ``make check-views`` on a copy of the same layout, agree with the flat block within +6.5
and -5.6 ps in func at each grade and within +7.2 and -5.9 ps in shift, and the abstract LEF has release 1.2's
digest (``make abstract-release``).

Before and after
----------------

Release 1.2 is the ECO layout of ``c82aec1`` at 1.1 GHz. Release 2.0 is attempt 0, one layout read at both
grades. Slack is sign-off's, at SS for setup and at FF for hold.

===============================  ===================  ===================  ===================
Figure                           1.2 at 1.1 GHz       2.0 at 1.1 GHz       2.0 at 1.2 GHz
===============================  ===================  ===================  ===================
WNS and TNS at SS, func          +4.7 ps, 0           +94.6 ps, 0          +21.2 ps, 0
hold at FF, func and shift       +4.3 ps              +3.2 ps              +3.2 ps
core skew SS, own script         44.7 ps              29.5 ps              29.5 ps
placed cells                     52,818               54,048               54,048
SLVT share                       9.0%                 10.1%                10.1%
power, sustained workload        50.3 mW              51.6 mW              56.4 mW
utilization of the core          55.4%                55.7%                55.7%
IR drop per rail                 1.40%                1.69%                1.84%
cycles, 16x16 and 4x8/8x4 bi     247.00 and 68.83     247.00 and 68.83     247.00 and 68.83
===============================  ===================  ===================  ===================

The cycle figures are those of the bench in core cycles, which the grade does not change, and the RTL is
release 1.2's, so they did not move. The full flow rebuilt the tree, so the skew is that of a new tree, not of
release 1.1's. Power rises with the clock, and at 1.1 GHz by 1.3 mW with the 1,230 more cells of a full build, since a full build of the same RTL for 1.1 GHz had 54,085 cells as well (``eco_1_2.rst``).

Failed or not checked
---------------------

- Attempts 1 to 3 were not made, so the candidate changes of the specification's section Speed grade at
  1.2 GHz are unbuilt and their cycle costs are estimates.
- The fastest clock at which this layout closes setup at SS was not measured; it meets 833.3 ps with 21.2 ps.
- Hold at FF has 3.2 ps, less than release 1.2's 4.3 ps.
- The congestion map is our reading of the router's guides against its mean track count per layer, not the
  router's own gcell capacities.
- The SRAM timing and power views are typical only, so SRAM paths, power and IR drop are estimates.
