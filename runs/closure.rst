Closure at three lanes
======================

The three-lane design was taken through the whole flow on its frozen outline and judged by the whole
sign-off run with ``--record`` on the layout of commit ``190125f``
(``signoff run signoff/cortes_mc.toml -j 8 --record``, 8 threads)::

  SIGNOFF PASS cortes_mc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks ran on the same build. The violations are taken below class by class. Only one
class had anything to burn down, the timing models' port check.

Figures
-------

=======================================  ==================================  =====================
Figure                                   Value                               Source
=======================================  ==================================  =====================
setup WNS, func, SS / TT / FF            +29.0 / +180.9 / +242.2 ps          sign-off
setup WNS, shift, SS / TT / FF           +677.5 / +756.7 / +798.8 ps         sign-off
setup TNS, every mode and corner         0                                   sign-off
hold WNS, func and shift, FF / SS        +8.0 / +23.6 ps                     sign-off
insertion delay, core, SS / FF           256.1 to 276.5 / 157.6 to 172.7 ps  ``make clock-skew``
core skew with SRAM pins, SS / FF        20.4 / 15.1 ps (target 80)          ``make clock-skew``
port registers from the mean, SS         cmd -2.2, ref +10.5, pred -5.5 ps   ``make clock-skew``
port registers from the mean, FF         cmd +2.3, ref +8.5, pred -3.5 ps    ``make clock-skew``
sign-off clock skew, port register skew  18.5 / 11.2 ps                      sign-off
clock pin slew                           28.1 ps                             sign-off
router violations, DRC markers judged    0, 0                                sign-off
antenna nets                             0 (router's check; no kit rules)    route stage
static IR drop per rail                  1.83% (limit 3%)                    sign-off
workload power                           73.5 mW                             sign-off
SLVT share                               5.9% (3,900 of 66,158 cells)        ``check_slvt.py``
placed cells, cell area                  66,158, 10,224 um2                  sign-off
utilization after routing                58.0% (53.00% at the start)         sign-off
die                                      397.008 x 88.560 um, 35,159 um2     sign-off
aspect                                   4.483                               ``check_floorplan.py``
=======================================  ==================================  =====================

Setup
-----

The first routed three-lane layout (the trial of ``lanes.rst``) met setup by +15.1 ps in the flow's
reading. The only change since then, the port buffers below, raised it to +21.1 ps. Sign-off reads +29.0 ps
at SS. The worst path runs from the three-lane aligner's lane view into a multiplier of an H lane, 41
stages of which the product's carry chain is most::

  Startpoint: u_hside.u_aligner.g_three.lane_view[221]$_DFFE_PP_
  Endpoint:   u_hside.u_filter.g_lane[2].u_lane.product[6][17]$_DFF_P_
     0.3861 ^ u_hside.u_aligner.g_three.lane_view[221]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     1.0983 ^ u_hside.u_filter.g_lane[2].u_lane.product[6][17]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     1.1273   data required time
     0.0290   slack (MET)

Shift mode's worst path is a mode crossing register at +677.5 ps. The ECO stage found nothing to repair in
either mode (``eco_result unchanged``).

Hold
----

Hold at FF is +8.0 ps, in both modes, and is set by the write data of a window SRAM::

  Startpoint: u_window_buffer.sram_wdata[37]$_DFFE_PP_
  Endpoint:   u_window_buffer.g_sram[2].u_sram.u_macro
     0.2295   data arrival time (clock 0.1585, clock-to-output 0.0468, INVx5 and wire 0.0242)
     0.0500   library hold time
     0.2214   data required time
     0.0080   slack (MET)

The typical-only SRAM view asks 50 ps of hold at every input, so each of these paths needs a hold delay of
its own. The flow repairs hold with 10 ps in hand at the clock tree and again at global route. Detailed
routing and extraction took 2 ps of those 10, and 8 ps remain, so the margin that the flow keeps is what
sign-off reads as slack. The same figure at the four-lane sign-off pass (+5.1 ps) was set by the ring
chain's ``scan_in[8]`` input, which had lost more of its 10 ps to the routed wire.

Slew, capacitance and fanout
----------------------------

Sign-off's electrical check passed (13 of 13 items), and the ECO stage counted no slew, capacitance or
fanout violation in either mode at SS or FF.

DRC and antennas
----------------

The router left no violation, and sign-off judged no DRC marker beyond the stock block's classes. The kit
has no antenna rules, so sign-off's antenna check does not apply; the router's own antenna check found no
net.

IR drop
-------

1.83% per rail against 3%, fed at two via points on each of the 19 VDD and 19 VSS M7 straps, with 3 mW for
each SRAM.

The project's own checks
------------------------

The check of the timing models failed on the first clean build of the three-lane design, on the long
wires of the command ports (``views.rst``, section On the three-lane layout). The clock tree stage now
moves every port buffer far from its pin onto the pin, and the check passed on this layout::

  VIEWS CHECK PASS: 6 models, 0 faults
  ABSTRACT CHECK PASS

The floorplan rules, the skew script, the scan shift through all nine chains, the four-state reset runs on
the RTL and the placed netlist, and the SLVT share all passed.

Not run
-------

No layout at four lanes after the lane choice, and no timing of a real top with the views.
