Runs
====

One row per run that reached a stage. Slack is at the slow corner in the functional mode, in ps; hold is
the worst hold slack of the stage's own analysis. Area is the standard-cell area in um2. ``signoff.csv`` is written by the sign-off command's ``--record``.

.. list-table::
   :header-rows: 1

   * - Commit
     - Run
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - 57892ac
     - trial netlist
     - placement
     - +23.4
     - 0
     - +10.7 (ideal clocks)
     - not run
     - not run
     - 10,381
     - ``trial_netlist.rst``
   * - c344036
     - trial netlist after the beat count fix
     - placement
     - +24.6
     - 0
     - not run
     - not run
     - not run
     - 8,989 (synthesis)
     - ``trial_netlist.rst``
   * - fb6e39a
     - first bench runs
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 
     - ``bench_first.rst``: 12 of 12 runs pass after the fix
   * - 5531902
     - first route, runs A to J
     - routed
     - +17.5
     - 0
     - +7.2 (fast)
     - 0
     - 0 (router)
     - 10,581
     - ``first_route.rst``
   * - 1e3a254
     - first whole sign-off
     - sign-off
     - +22.6
     - 0
     - +7.9 (FF)
     - 0
     - 0 router, 67 DRC
     - 10,581
     - ``signoff_first.rst``
   * - 7005f31
     - sign-off pass
     - sign-off
     - +36.3
     - 0
     - +5.1 (FF)
     - 0
     - 0 router, 0 DRC
     - 10,527
     - ``signoff_pass.rst``
   * - ab0207c
     - ECO stage on the sign-off pass layout
     - ECO
     - +29.6
     - 0
     - +4.9 (FF)
     - 0
     - 0 router
     - 10,527
     - ``eco_stage.rst``: nothing to repair, nothing changed
   * - bea2fbd
     - planned clock trunk
     - ECO
     - +25.5 (sign-off)
     - 0
     - +7.1 (FF, sign-off)
     - 0
     - 0 router
     - 69,540 cells
     - ``clock_structure.rst``: not kept
   * - c3e0fd1
     - three-lane trial
     - ECO
     - +15.1
     - 0
     - +9.2 (FF)
     - 0
     - 0 router
     - 10,206
     - ``lanes.rst``: three lanes chosen
   * - 190125f
     - closure at three lanes, record run
     - sign-off
     - +29.0
     - 0
     - +8.0 (FF)
     - 0
     - 0 router, 0 DRC
     - 10,224
     - ``closure.rst``: SIGNOFF PASS
   * - 72c03dd
     - release 1.0, make signoff from a clean checkout
     - sign-off
     - +29.0
     - 0
     - +8.0 (FF)
     - 0
     - 0 router, 0 DRC
     - 10,224
     - ``release_1_0.rst``: SIGNOFF PASS, 8 of 8 own steps, 33 minutes
   * - 3398ea1
     - sign-off, eight-case workload
     - sign-off
     - +29.0
     - 0
     - +8.0 (FF)
     - 0
     - 0 router, 0 DRC
     - 10,224
     - ``luma_cases.rst``: SIGNOFF PASS (28 passed), record renewed
   * - 59d6d78
     - clean ``make signoff``
     - sign-off
     - +29.0
     - 0
     - +8.0 (FF)
     - 0
     - 0 router, 0 DRC
     - 10,224
     - ``luma_cases.rst``: SIGNOFF PASS, 8 of 8 own steps, 47 minutes
   * - 552346a
     - rebuild of release 1.0 on a new machine, ``make signoff``
     - sign-off
     - +29.0
     - 0
     - +8.0 (FF)
     - 0
     - 0 router, 0 DRC
     - 10,224
     - ``recovery.rst``: SIGNOFF PASS (29 passed), 8 of 8 own steps; the 1.0 figures of the recovery
   * - scratch B
     - 1.0 sources, synthesis clock gates, placer leaves the netlist
     - ECO, power
     - +12.3
     - 0
     - +10.1 (FF)
     - not read
     - not run
     - 9,509
     - ``recovery.rst``: 54,585 cells, 67.23 mW
   * - scratch C
     - B with delay cells in hold repair, SRAM clocks one level up
     - ECO
     - +26.9
     - 0
     - +9.3 (FF)
     - not read
     - not run
     - 9,358
     - ``recovery.rst``: 53,102 cells, 2,009 hold buffers
   * - scratch D
     - C with the SRAM clock gates, ICGx1 where placed
     - ECO
     - +17.4
     - 0
     - +9.9 (FF)
     - not read
     - not run
     - not read
     - ``recovery.rst``: failed, skew 127.8 ps at SS
   * - scratch E
     - D with ICGx4 gates at the SRAM pins, fed two levels up
     - ECO, power
     - +29.6
     - 0
     - +9.4 (FF)
     - not read
     - not run
     - 9,329
     - ``recovery.rst``: 52,648 cells, 51.62 mW, skew 37.6 ps
   * - d68a49f
     - recovery attempt 1, ``make signoff``
     - sign-off
     - +33.6
     - 0
     - +8.3 (FF)
     - 0
     - 0 router, 0 DRC
     - 9,329
     - ``recovery.rst``: failed, record not renewed and 363 pins moved from 1.0
   * - 83218fe
     - recovery attempt 2, pins frozen, ``--record``
     - sign-off
     - +17.5
     - 0
     - +8.8 (FF)
     - 0
     - 0 router, 0 DRC
     - 9,269
     - ``recovery.rst``: SIGNOFF PASS (28 passed), 52,439 cells, 50.18 mW, all own checks
   * - babdfbe
     - release 1.1, ``make signoff`` from a clean checkout
     - sign-off
     - +17.5
     - 0
     - +8.8 (FF)
     - 0
     - 0 router, 0 DRC
     - 9,269
     - ``release_1_1.rst``: SIGNOFF PASS (29 passed, lock and record), 8 of 8 own steps, 35.7 minutes
   * - 52c6e63
     - full flow on the patched RTL (``build/cortes_mc_next``), 4 threads
     - final layout
     - +30.8
     - 0
     - +9.7 (FF)
     - 0
     - 0 router
     - 9,460
     - ``eco_1_2.rst``: 54,085 cells, 50.91% starting utilization; the next full-layout release can start from this RTL
   * - 73e834d
     - release 1.2 ECO, attempt 1
     - sign-off
     - +15.9
     - 0
     - +8.8 (FF)
     - 0
     - 0 router, 0 DRC
     - 9,334
     - ``eco_1_2.rst``: FAIL on frozen (no except list), clocks (80.6 ps clock slew, 16 new flops on one gate) and record
   * - e2661c3
     - release 1.2 ECO, attempt 2
     - sign-off, stopped
     - +10.7 (router)
     - 0
     - +9.3 (router)
     - 0
     - 0 router
     - 9,333
     - ``eco_1_2.rst``: frozen failed (a sized inverter of 1.1 moved a row), electrical 328.7 ps slew against 320
   * - c82aec1
     - release 1.2 ECO, attempt 3, ``--record``
     - sign-off
     - +4.7
     - 0
     - +4.3 (FF)
     - 0
     - 0 router, 0 DRC
     - 9,327
     - ``eco_1_2.rst``: SIGNOFF PASS (29 passed, frozen among them), 52,818 cells, 50.27 mW, no cell of 1.1 moved or resized
   * - da88030
     - release 1.2, ``make signoff`` from a clean checkout
     - sign-off
     - +4.7
     - 0
     - +4.3 (FF)
     - 0
     - 0 router, 0 DRC
     - 9,327
     - ``release_1_2.rst``: SIGNOFF PASS (30 passed, lock, frozen and record), 14 of 14 own steps, 56.5 minutes, final DEF identical to ``c82aec1``'s
   * - 862e45f
     - attempt 0, 1.2 GHz constraints, no other change
     - placement
     - +26.7
     - 0
     - ideal clocks
     - not run
     - not run
     - 9,185 (with taps)
     - ``speed_grade.rst``: 0 endpoints below 25 ps, 182 below 50 ps
   * - 862e45f
     - attempt 0
     - global route
     - +10.5 (-102.8 before its repair)
     - 0 (-128.6 before)
     - +10.1 (FF)
     - 0
     - not run
     - 9,457
     - ``speed_grade.rst``: the ``cmd_data[19]`` port wire and six aligner rows failed before repair
   * - 862e45f
     - attempt 0
     - routed, ECO stage
     - +16.5
     - 0
     - +3.8 (FF)
     - 0
     - 0 router
     - 9,457
     - ``speed_grade.rst``: 54,048 cells, 10.1% SLVT; the same final DEF at 8 threads from the working tree and from the commit
   * - 862e45f
     - sign-off at 1.2 GHz (``cortes_mc_1g2``, ``--record``)
     - sign-off
     - +21.2
     - 0
     - +3.2 (FF)
     - 0
     - 0 router, 0 DRC
     - 9,457
     - ``speed_grade.rst``: 27 passed, crossings failed: the configuration, before the commit, lacked the ring copy of WINDOW_ERROR_COUNT; with the commit's entry crossings passed, 8 of 8; 56.4 mW, IR 1.84%
   * - 3795cad
     - sign-off at 1.1 GHz (``cortes_mc``, ``--record``) on the layout of ``862e45f``
     - sign-off
     - +94.6
     - 0
     - +3.2 (FF)
     - 0
     - 0 router, 0 DRC
     - 9,457
     - ``speed_grade.rst``: SIGNOFF PASS (28 passed), 51.6 mW, IR 1.69%
   * - 181d496
     - release 2.0, ``make signoff`` from a clean checkout
     - sign-off at both grades
     - +94.6 and +21.2
     - 0
     - +3.2 (FF)
     - 0
     - 0 router, 0 DRC
     - 9,457
     - ``release_2_0.rst``: SIGNOFF PASS for both configurations (29 passed each, lock, goals and record), 12 of 12 own steps, 76 minutes, final DEF identical to ``862e45f``'s
   * - b943c2d
     - spares and scan order by gate
     - placement
     - +26.0
     - 0
     - not timed
     - not run
     - not run
     - 9,066 placed, 108.8 of it spares
     - ``spares.rst``: 41 clusters, 778 spares, 1,266 gate changes in the chains, 0 repeated gate runs
   * - b943c2d
     - spares and scan order by gate
     - clock tree and repair
     - +14.6
     - 0
     - +10.0 (flow margin)
     - not run
     - not run
     - —
     - ``spares.rst``: 778 hold cells at this stage against 1,490 in 2.0
   * - b943c2d
     - spares and scan order by gate
     - global route, repaired
     - +19.6
     - 0
     - +10.0 (flow margin)
     - 7 edges before detailed routing
     - not run
     - —
     - ``spares.rst``: channel east of the window SRAMs 38.1% against 35.9% in 2.0
   * - b943c2d
     - spares and scan order by gate
     - routed, ECO stage
     - +20.8
     - 0
     - +5.1 (FF)
     - 0
     - 0 router
     - 9,510
     - ``spares.rst``: 53,624 cells (52,846 without spares), 1,186 hold cells, 302 in front of scan inputs, 10.8% SLVT
   * - b943c2d
     - sign-off at 1.2 GHz (``cortes_mc_1g2``) on the synthesized netlist
     - sign-off
     - +26.2
     - 0
     - +3.8 (FF)
     - 0
     - 0 router, 0 DRC
     - 9,510
     - ``spares.rst``: 28 passed, equiv failed: 20 spare flops behind clock gates undecided against the synthesized netlist; 56.3 mW, IR 1.48%
   * - 211bc59
     - release 2.1, ``make signoff`` from a clean checkout
     - sign-off at both grades
     - +99.6 and +26.2
     - 0
     - +3.8 (FF)
     - 0
     - 0 router, 0 DRC
     - 9,510
     - ``release_2_1.rst``: SIGNOFF PASS for both configurations (28 passed each, lock and goals, ``--record``), 13 of 13 own steps, 105 minutes, final DEF identical to ``b943c2d``'s; 51.5 and 56.3 mW, IR 1.36% and 1.48%
   * - c6922b9
     - release 2.2, metal-only change on 2.1's final layout (build of the branch)
     - change stage, routed
     - +20.8
     - 0
     - +5.0 (FF)
     - 0
     - 0 router
     - 9,510
     - ``eco_2_2.rst``: 17 nets routed again, 0 other nets, 0 cells changed; partial sign-off at 1.2 GHz (frozen, equiv, rtl, slack, electrical, routing, placement, clocks) passed
   * - 786a6ab
     - release 2.2, ``make signoff`` from a clean checkout
     - sign-off at both grades
     - +99.6 and +26.2
     - 0
     - +5.0 (FF)
     - 0
     - 0 router, 0 DRC
     - 9,510
     - ``eco_2_2.rst``: SIGNOFF PASS for both configurations (29 passed each, frozen with base layers, lock and goals, ``--record``), 16 of 16 own steps, 121 minutes; rebuilt 2.1 DEF digest matched; 0 cells added, removed, resized or moved, 17 nets rerouted, 13 masks; new paths +43.6 ps at 1.2 GHz; 51.5 and 56.3 mW
   * - d9482a3
     - revision 3.0, SRAM clock taps by arrival (build of the branch, 6 threads)
     - routed, sign-off slack and electrical at 1.2 GHz
     - +13.5 (flow), +21.1 (sign-off, 1.2 GHz)
     - 0
     - +8.1 (flow), +9.3 (sign-off)
     - 0
     - 0 router
     - 9,443
     - ``release_3_0.rst``: every SRAM within 7.6 ps of its target at SS and FF; 188 SRAM input bits on hold cells against 321 with the taps by level
   * - be7a699
     - revision 3.0, hold repair after routing and the flow's hold derates (build of the branch, 6 threads)
     - routed, sign-off slack and electrical at both grades
     - +23.7 (sign-off, 1.2 GHz)
     - 0
     - +12.6 (sign-off, FF)
     - 0
     - 0 router
     - 9,520
     - ``release_3_0.rst``: hold at FF from +9.0 to +12.6 ps, 1,150 more cells; the flow's timer against sign-off in the integration notes
   * - 9ad89c7
     - revision 3.0, both changes (development build, 8 threads)
     - routed, sign-off slack and electrical at both grades
     - +89.7 and +16.3
     - 0
     - +13.1 (FF)
     - 0
     - 0 router
     - 9,494
     - ``release_3_0.rst``: final DEF equal to the release run's; 896 hold cells in front of scan inputs
   * - 9ad89c7 with a trial of ``flow/corners.tcl``
     - no cell derate for hold, wires on estimates at half their delay (6 threads from the same placement)
     - routed, sign-off slack at 1.2 GHz
     - +10.3 (flow), +15.4 (sign-off)
     - 0
     - +12.1 (flow), +12.0 (sign-off)
     - 0
     - 0 router
     - 9,471
     - ``release_3_0.rst``: the flow read hold 0.1 ps better than sign-off, so the cell derate stays; 701 hold cells in front of scan inputs
   * - 9ad89c7 with a trial of ``flow/corners.tcl``
     - early data cells at 0.93 for hold (6 threads from the same placement)
     - routed
     - +14.7 (flow)
     - 0
     - +11.6 (flow)
     - 0
     - 0 router
     - 9,484
     - ``release_3_0.rst``: 814 hold cells in front of scan inputs; no sign-off run
   * - 9ad89c7
     - continuous integration from a fresh clone
     - placement
     - 
     - 
     - 
     - 
     - 
     - 
     - 11 of 11 steps passed in 771 s (12.9 minutes), run at low priority beside the release run
   * - 9ad89c7
     - release 3.0, ``make signoff`` from a clean checkout
     - sign-off at both grades
     - +89.7 and +16.3
     - 0
     - +13.1 (FF)
     - 0
     - 0 router, 0 DRC
     - 9,494
     - ``release_3_0.rst``: SIGNOFF PASS for both configurations (29 passed each, faults, goals and lock among them, ``--record``), 16 of 16 own steps, 111 minutes; final DEF digest equal to the development build's (``eco/release_3_0.txt``); 50.8 and 55.5 mW, IR 1.50% and 1.63%; SRAM clocks within 6.9 ps of their targets
   * - before 4860068
     - 2:1 derivative, run A: first build at 1.1 GHz, with the flow of 4860068 before its spare channel fix
     - final
     - +45.2 (flow)
     - 0
     - +11.8 (flow, FF)
     - 0
     - 0 router
     - 9,499
     - ``derivative_2x1.rst``: first placement +30.4 ps, spare channel spans read the band south of the window SRAMs as channel
   * - 4860068
     - 2:1 derivative, run B: spare channels fixed, 1.1 GHz
     - final
     - +13.0 (flow)
     - 0
     - +12.2 (flow, FF)
     - 0
     - 0 router
     - 9,438
     - ``derivative_2x1.rst``: skew script FAIL, window SRAM 0 -18.0 ps from its target at SS; first sign-off stopped on IR drop sources of the 4.5:1 part
   * - 1a54071
     - 2:1 derivative, run C: SRAM clock trim after routing, 1.1 GHz, sign-off without --record
     - sign-off
     - +21.0
     - 0
     - +12.7 (FF)
     - 0
     - 0 router, 0 DRC
     - 9,439
     - ``derivative_2x1.rst``: 29 passed, record failed (no --record row); too little setup for a metal-only change in the lanes
   * - 7e48cf2
     - 2:1 derivative, run D: built for the 1.2 GHz constraints (development build of the release commit)
     - final
     - +13.7 at 1.2 GHz (flow)
     - 0
     - +12.0 (flow, FF)
     - 0
     - 0 router
     - 9,436
     - ``derivative_2x1.rst``: skew script PASS, SRAM clocks within 6.1 ps of their targets; final DEF digest in ``eco/release_3_1_2x1.txt``
   * - 7e48cf2
     - continuous integration from a fresh clone, both layouts
     - placement
     - 
     - 
     - 
     - 
     - 
     - 
     - 19 of 19 steps passed in 974 s (16.2 minutes), run at low priority beside the release run
   * - 7e48cf2
     - release 3.1, ``make signoff`` from a clean checkout
     - sign-off of three configurations
     - +89.7, +16.3 and +91.9 (2:1)
     - 0
     - +13.1 and +13.2 (2:1), FF
     - 0
     - 0 router, 0 DRC
     - 9,494 and 9,436 (2:1)
     - ``derivative_2x1.rst``: SIGNOFF PASS for cortes_mc, cortes_mc_1g2 and cortes_mc_2x1 (29 passed each, ``--record``), 30 of 30 steps, 154 minutes; 3.0's final DEF digest unchanged, the derivative's equal to ``eco/release_3_1_2x1.txt``; derivative 50.53 mW, IR 2.06%, 53,634 cells, models within 9.3 ps
   * - b343158
     - first layouts of the repaired RTL, both parts, built for 1.2 GHz
     - sign-off slack and electrical
     - +17.4 (1.2 GHz) and +90.7 (2:1)
     - 0
     - +13.0 and +13.0 (2:1), FF
     - 0
     - 
     - 
     - ``release_3_2.rst``: port buffer check failed on the 4.5:1 part (``core_rst_n`` met two reset flops with no buffer)
   * - b343158
     - port buffers kept through the repairs
     - sign-off slack and electrical, own checks
     - +90.2, +16.8 and +90.0 (2:1)
     - 0
     - +13.3 and +11.4 (2:1), FF
     - 0
     - 
     - 
     - ``release_3_2.rst``: skew script failed on the derivative, window SRAM 0 -11.3 ps at SS on the tree database and +12.7 ps on the final layout
   * - 25d8139
     - core ready crossing; derivative's taps sized again after the tree stage's repair
     - own checks
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_3_2.rst``: derivative passed the skew script; the 4.5:1 part failed it on the final layout, window SRAM 0 -15.7 ps at SS
   * - d928f4f
     - both parts with the 5 ps tap window after the tree stage's repair and after routing
     - sign-off slack and electrical, own checks
     - +88.6, +15.2 and +95.7 (2:1)
     - 0
     - +13.2 and +12.8 (2:1), FF
     - 0
     - 
     - 9,578.6 and 9,552.7 (2:1)
     - ``release_3_2.rst``: skew script, floorplan and scan-hold passed on both parts; final DEF digests recorded in ``eco/release_3_2.txt`` and ``eco/release_3_2_2x1.txt``
   * - d928f4f
     - continuous integration from a fresh clone, both layouts
     - placement
     - 
     - 
     - 
     - 
     - 
     - 
     - 20 of 20 steps passed in 1121 s (18.7 minutes), run at low priority beside the release run
   * - d928f4f
     - release 3.2, ``make signoff`` from a clean checkout
     - sign-off of three configurations
     - +88.6, +15.2 and +95.7 (2:1)
     - 0
     - +13.2 and +12.8 (2:1), FF
     - 0
     - 0 router, 0 DRC
     - 9,578.6 and 9,552.7 (2:1)
     - ``release_3_2.rst``: SIGNOFF PASS for cortes_mc, cortes_mc_1g2 and cortes_mc_2x1 (29 passed each, ``--record``), 31 of 31 steps, 165 minutes; both final DEF digests equal to ``eco/release_3_2.txt`` and ``eco/release_3_2_2x1.txt``; 50.90, 55.58 and 52.21 mW, 54,872 and 54,464 cells, models within 6.6 and 8.9 ps
