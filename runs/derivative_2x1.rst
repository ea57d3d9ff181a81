Derivative for a 2:1 slot (release 3.1)
=======================================

Release 3.1 adds ``cortes_mc_2x1``: release 3.0's RTL, bench and synthesized netlist in a 2:1 outline of
259.254 x 129.600 um, signed off at 1.1 GHz, built by the same flow as the 4.5:1 part with its own settings
(``flow/layouts/cortes_mc_2x1.tcl``). Release 3.1 is commit ``7e48cf2``. Its release run (``make signoff`` from
a clean checkout) rebuilt release 3.0's layout to its recorded final DEF digest and built the derivative to
the digest in ``eco/release_3_1_2x1.txt``, the same as the development build of that commit.

Unless a line names another run, a derivative figure below comes from that release run, or from the project's
own scripts on the development build of the same commit, whose final DEF has the same digest. 3.0 figures come
from release 3.0's run of ``9ad89c7`` (record *Release 3.0*), whose layout the 3.1 release run rebuilt bit for bit.

Outline
-------

Release 3.0's netlist places 17,364.8 um2 of instances at the floorplan. At 53% that needs 32,763.8 um2 of
core: 472 rows (127.44 um) and ceil(32,763.8 / 127.44 / 0.054) = 4,761 sites (257.094 um), so the core starts at
53.00% and the die is 259.254 x 129.600 um with an aspect of 2.000 (specification, section Derivative for a
2:1 slot). The floorplan check on the release layout:

.. code-block:: text

   PASS starting utilization 53.00% of the frozen core, at most 53% (cells 7932 um2, macros 9432 um2)
   PASS die 259.25 x 129.60 um, aspect 2.000
   PASS 441 placed cells of the issue loop (u_scheduler.*) inside the region 113.000 54.800 133.000 74.800 um,
        bounding box 113.022 54.810 132.948 73.710 um
   PASS 52988 placed cells within 25 um of a spare cluster, farthest input13281 22.85 um from c06 (Manhattan:
        _062221_ 31.46 um from c26)
        spares: 33 clusters, 646 cells, 91.9 um2, 0.98% of the 9344.2 um2 of placed cells
   0 rules failed

First placement
---------------

The first build (run A below) placed the first arrangement of the specification as it stands, with the pins
from the pin script and the loop's registers in their region from the first placement on.

.. image:: placed_2x1_first.png
   :alt: first placement of the derivative: window pairs flush north, the loop region at the middle, the
         transpose column, the weighting SRAM flush south at the east

Judged at global placement, before any routing:

- Picture. The band south of the window SRAMs fills with the command intake and the H side, the loop's
  registers stand in their 20 x 20 um box west of the transpose column, and the V side fills the east half
  around the weighting SRAM. Some rows stay empty, along the north edge between the window SRAMs and the
  transpose column and south of the loop region, since the core starts at 53%.
- Worst paths at placement (1.1 GHz, ideal clocks, estimated wires): +30.4 ps, the V lanes' sums and
  products and the weighting's sums, as in the 4.5:1 part. The issue loop's worst path at placement was
  +89.7 ps at 1.1 GHz (``u_scheduler.row[1]`` to ``u_scheduler.fits``, ``make loop-paths`` on run B, which
  placed the same arrangement for 1.1 GHz), against +109.7 ps in release 3.0's placement. On the release
  layout, built for 1.2 GHz, it is +138.3 ps placed and +118.7 ps routed at 1.1 GHz (3.0: +95.6 ps routed):
  the loop itself, ``col`` or ``block_last_col`` through the splitter's fit compare into ``fits``, stays
  inside its region and sets no limit.
- Congestion (``make congestion``, the router's guides at the start of routing, release layout):

  .. image:: congestion_2x1.png
     :alt: congestion map of the derivative: the strip along the transpose pin edge is the fullest

  ========================================  =====================  ===========================
  Region                                    Mean usage, 3.0 / 3.1  Gcells above 80%, 3.0 / 3.1
  ========================================  =====================  ===========================
  window channel between the pairs          28.0% / 34.3%          5.73% / 2.98%
  channel east of the window SRAMs          36.5% / 28.1%          12.65% / 1.99%
  transpose channel (3.0), strip along the  54.4% / 49.3%          21.39% / 19.91%
  transpose pin edge (3.1)
  whole block                               20.6% / 21.6%          1.94% / 1.97%
  ========================================  =====================  ===========================

  The fullest place is the 8 um strip east of the transpose column, where both banks' pins face the V side
  and their 528 inputs and 512 outputs meet the tile staging and the V window registers; the 4.5:1 part's
  transpose channel was as full. The first global route had 3,958 gcell edges short of tracks (3.0: 9,336)
  and the final one none.

The arrangement was kept: slack and the loop had room, and no region overflowed.

Runs
----

===  ===========================================  =========================================================================
Run  Build                                        What it decided
===  ===========================================  =========================================================================
A    first build, layout for 1.1 GHz              Routed with no violation (flow: setup +45.2 ps, hold +11.8 ps at FF). The
                                                  spare sites in the band south of the window SRAMs were taken for channel
                                                  sites and got the small cluster, because the 4.5:1 part's channel spans run
                                                  over the whole core height. The spans now stop at the window SRAMs' height.
B    spare channels fixed, 1.1 GHz                646 spares (0.98%). The skew script failed: window SRAM 0 lay -18.0 ps from
                                                  its target at SS on the routed layout, -7.6 ps at the tree stage, so routing
                                                  had moved its clock 10.4 ps early against its registers. First sign-off of
                                                  the derivative (on this layout) stopped on IR drop: its supply sources were
                                                  the 4.5:1 part's (x up to 392.968 um) and lay on no strap of the narrower
                                                  die. Each layout's configuration now has its own sources.
C    SRAM clock trim after routing, 1.1 GHz       The ECO stage sizes an SRAM's tap buffer again on the extracted wires when
                                                  the clock lies more than 5 ps from its target (window SRAM 0: BUFx4f to
                                                  BUFx4, -18.0 to -3.6 ps at SS). Skew script passed, every SRAM within 7.8 ps.
                                                  Sign-off at 1.1 GHz: 29 passed, record failed only because that run wrote
                                                  no ``--record``; setup +21.0 ps at SS, hold +12.7 ps at FF, 50.67 mW, IR
                                                  1.94%. +21.0 ps is too little for a later metal-only change in the lanes,
                                                  where a spare gate costs 75 to 80 ps at SS.
D    layout for the 1.2 GHz constraints           As the 4.5:1 part: built for the faster grade's constraints and signed off
     (release)                                    at 1.1 GHz. The ECO trim sized two taps (transpose bank 1 -16.2 to -7.7 ps,
                                                  window SRAM 0 -9.9 to -0.2 ps). The Makefile's placement had not rerun on
                                                  the change of grade, because its digest lacked the constraints and the grade;
                                                  both are inputs now. This is the release layout.
===  ===========================================  =========================================================================

Sign-off
--------

Lines of the release run's log (``make signoff`` of ``7e48cf2`` in a clean checkout with the lock beside it,
154 minutes): the three configurations, the derivative's slower checks, and the end of the release script, whose 30
steps are the two layouts, the 4.5:1 part's metal-only base check, the derivative's digest, both view sets with
their model checks, 3.0's abstract against release 1.2, the three sign-off runs with ``--record``
(``runs/signoff.csv``), and the own checks on each layout (floorplan and spare rules, spare listing, scan hold by
cause, skew on the tree and final layouts, scan shift through all nine chains, four-state resets, SLVT) and the
ring reset releases on the RTL.

.. code-block:: text

   SIGNOFF PASS cortes_mc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS cortes_mc_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 173 s
   PASS  clocks       16 of 16 items passed, 683 s
   PASS  power        4 of 4 items passed, 1017 s
   PASS  drc          3 of 3 items passed, 1842 s
   PASS  ir           2 of 2 items passed, 2003 s
   PASS  gatesim      24 of 24 items passed, 2165 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       1 of 1 items passed, 97 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cortes_mc_2x1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   signoff: 30 passed, 0 failed

3.0 against the derivative at 1.1 GHz
-------------------------------------

Slacks are sign-off's at 1.1 GHz, in ps. Skew, SRAM offsets, port registers and hold cells are the skew
script's on the final layout (``make clock-skew``), the scan-input count ``make scan-hold``, the reach ``make
check-floorplan-final``, the SLVT share ``scripts/check_slvt.py``, the loop ``make loop-paths``, and the models
``make check-views``.

======================================  ==========================  ==========================
Figure                                  3.0 at 1.1 GHz              3.1 (2:1) at 1.1 GHz
======================================  ==========================  ==========================
die                                     397.008 x 88.560 um, 4.483  259.254 x 129.600 um, 2.000
setup at SS, TT and FF, func            +89.7, +206.3, +266.7       +91.9, +210.3, +270.2
setup at SS, shift (100 MHz)            +520.4                      +525.8
hold at FF and at SS                    +13.1 and +32.4             +13.2 and +31.7
issue loop, placed / final, SS          +109.7 / +95.6              +138.3 / +118.7
core skew with SRAM pins, SS / FF       48.9 / 33.7                 45.3 / 33.8
core skew without them, SS / FF         35.0 / 16.6                 30.2 / 14.5
SRAM offsets from target, SS            -6.9 to +6.4                -6.1 to +1.9
SRAM offsets from target, FF            -4.0 to +3.5                -2.9 to +4.1
port registers from the mean, SS / FF   11.1 / 7.4                  11.4 / 6.2
hold cells, all                         2,084                       2,105
hold cells in front of scan inputs      896                         998
SRAM input bits on hold cells           243 of 1,154                289 of 1,154
placed cells                            54,056                      53,634
wire length                             440,821 um                  434,729 um
power, sustained workload               50.81 mW                    50.53 mW
static IR drop                          1.50%                       2.06%
SLVT share                              11.3%                       9.9%
farthest cell from a spare cluster      22.90 / 30.19 um            22.85 / 31.46 um
(straight / Manhattan)
spares                                  778 in 41 clusters, 1.20%   646 in 33 clusters, 0.98%
16x16 and 4x8/8x4 bi luma cycles        247.00 and 68.83            247.00 and 68.83
coverage, lines and branches            99.87%, 99.84%              99.87%, 99.84%
mutants caught                          28 of 30, 18 of 20          28 of 30, 18 of 20
timing models against flat block        within 13.5 ps              within 9.3 ps
router violations, DRC                  0, 0                        0, 0
CI from a fresh clone                   12.9 minutes                16.2 minutes (both layouts, one CI run)
======================================  ==========================  ==========================

The derivative keeps the 4.5:1 part's setup room at 1.1 GHz, because both are built for the 1.2 GHz grade's
constraints. Its cells, wire length and power are 0.8%, 1.4% and 0.6% below 3.0's; the shorter loop and
broadcast wires are mostly offset by the taller logic columns. The drop is higher; twelve strap pairs feed the block where 3.0 has
nineteen, for about the same power. Release 3.0's 1.2 GHz figures are in its own record; the derivative is not offered at 1.2 GHz.

Report excerpts
---------------

Skew script on the release layout (``make LAYOUT=cortes_mc_2x1 clock-skew``, names shortened: ``win`` for
``u_window_buffer.g_sram``, ``tp`` for ``u_tp_buffer.g_bank``):

.. code-block:: text

   core_clk skew from 12644 registers and 7 SRAM clock pins, 414 port registers, SPEF build/cortes_mc_2x1/layout/final.spef
   hold cells 2105, SRAM input bits driven by a hold cell 289 of 1154
   slow  insertion delay 227.0 to 272.3 ps, mean of the registers 259.7 ps
   slow  skew 45.3 ps with the SRAM clock pins (227.0 at win[3].u_sram.u_macro/clk to 272.3 at u_vside.queue_cols[1][2]$_DFFE_PP_/CLK)
   slow  skew 30.2 ps without them (242.0 at u_status_crossing.held_data[11]$_DFFE_PP_/CLK to 272.3 at u_vside.queue_cols[1][2]$_DFFE_PP_/CLK)
   slow  SRAM win[0].u_sram.u_macro clock 230.2 ps,  138 write registers at 255.9 ps, offset -25.7 ps, -0.7 ps from the target of -25.0 ps
   slow  SRAM win[1].u_sram.u_macro clock 232.4 ps,  138 write registers at 255.9 ps, offset -23.5 ps, +1.5 ps from the target of -25.0 ps
   slow  SRAM win[2].u_sram.u_macro clock 231.1 ps,  138 write registers at 256.0 ps, offset -24.9 ps, +0.1 ps from the target of -25.0 ps
   slow  SRAM win[3].u_sram.u_macro clock 227.0 ps,  138 write registers at 256.1 ps, offset -29.2 ps, -4.2 ps from the target of -25.0 ps
   slow  SRAM tp[0].u_sram.u_macro     clock 235.4 ps,  264 write registers at 258.4 ps, offset -23.1 ps, +1.9 ps from the target of -25.0 ps
   slow  SRAM tp[1].u_sram.u_macro     clock 227.5 ps,  264 write registers at 258.5 ps, offset -31.1 ps, -6.1 ps from the target of -25.0 ps
   slow  SRAM u_weight.u_sram.u_macro                  clock 230.8 ps,   58 write registers at 255.8 ps, offset -25.1 ps, -0.1 ps from the target of -25.0 ps
   slow  worst port register 11.4 ps from the mean at u_window_buffer.sram_wdata[3]$_DFFE_PP_
   fast  insertion delay 127.5 to 161.2 ps, mean of the registers 153.8 ps
   fast  skew 33.8 ps with the SRAM clock pins (127.5 at tp[1].u_sram.u_macro/clk to 161.2 at u_core_regs.mode[0]$_SDFFE_PP0P_/CLK)
   fast  skew 14.5 ps without them (146.7 at u_status_crossing.held_data[11]$_DFFE_PP_/CLK to 161.2 at u_core_regs.mode[0]$_SDFFE_PP0P_/CLK)
   fast  SRAM win[0].u_sram.u_macro clock 129.1 ps,  138 write registers at 153.3 ps, offset -24.2 ps, -2.2 ps from the target of -22.0 ps
   fast  SRAM win[1].u_sram.u_macro clock 133.8 ps,  138 write registers at 153.3 ps, offset -19.5 ps, +2.5 ps from the target of -22.0 ps
   fast  SRAM win[2].u_sram.u_macro clock 134.7 ps,  138 write registers at 153.3 ps, offset -18.6 ps, +3.4 ps from the target of -22.0 ps
   fast  SRAM win[3].u_sram.u_macro clock 131.7 ps,  138 write registers at 153.2 ps, offset -21.5 ps, +0.5 ps from the target of -22.0 ps
   fast  SRAM tp[0].u_sram.u_macro     clock 134.4 ps,  264 write registers at 152.3 ps, offset -17.9 ps, +4.1 ps from the target of -22.0 ps
   fast  SRAM tp[1].u_sram.u_macro     clock 127.5 ps,  264 write registers at 152.4 ps, offset -24.9 ps, -2.9 ps from the target of -22.0 ps
   fast  SRAM u_weight.u_sram.u_macro                  clock 133.1 ps,   58 write registers at 152.9 ps, offset -19.8 ps, +2.2 ps from the target of -22.0 ps
   fast  worst port register 6.2 ps from the mean at u_window_buffer.sram_wdata[3]$_DFFE_PP_
   PASS clock skew (limits: skew 80 ps, port registers 40.0 ps from the mean, SRAM clocks 10.0 ps from their targets)

ECO stage of the release layout (``eco.log``) and its final report (``final.rpt``, the flow's timer at 1.2 GHz):

.. code-block:: text

   ECO: SRAM u_tp_buffer.g_bank[1].u_sram.u_macro routed -16.2 / -5.2 ps from its targets at SS / FF with BUFx4, trimmed to BUFx2: -7.7 / -4.2 ps
   ECO: SRAM u_window_buffer.g_sram[0].u_sram.u_macro routed -9.9 / -3.4 ps from its targets at SS / FF with BUFx4, trimmed to BUFx2: -0.2 / -2.0 ps
   ECO: repairing (setup 0, hold 1, limits 0, SRAM clock trim 1)
   ECO: wires of 37 nets cleared for routing
   ECO: 607 cells added, 0 removed, 19 resized, 1233 nets rerouted
   setup_wns_ps 13.7
   setup_tns_ps 0.0
   hold_wns_ps 12.0
   hold_tns_ps 0.0
   cells 53634
   cell_area_um2 9436.1
   router_drc_markers 0
   antenna_nets 0

What failed or went unchecked
-----------------------------

- The hold cells in front of scan inputs are 998, more than 3.0's 896 and above release 2.1's bar of 748. The
  derivative uses the 4.5:1 part's scan order rule (four stripes) unchanged; most held hops cross clock gates
  (479 cells) or ungated leaves (162), as in 3.0. No other stripe count was tried.
- The SRAM input bits on hold cells rose from 243 to 289, with the SRAMs as close to their targets as in 3.0.
- The tap choice at the tree stage does not hold the routed offset for every SRAM: in builds B and D routing
  moved single SRAM clocks 10 to 16 ps early, and the post-route trim, which only resizes the tap buffer, had to
  bring them back. An SRAM whose clock routing moves more than the buffer sizes span (about 12 ps) would stay
  outside its window; the skew script would fail on it.
- The Manhattan distance of the farthest cell from a spare cluster is 31.46 um; the 25 um rule is met on the
  straight distance, as in 3.0.
- The congestion map is the router's guides at the start of routing, not a global route at placement.
- The first arrangement was the only one placed; no alternative (for instance the transpose column further
  west) was built.
- The derivative shares release 3.0's open items: four mutant survivors, typical-only SRAM views and empty
  SRAM GDS cells.
