Release 2.2: saturating error counters in metal
===============================================

Release 2.2 makes ERROR_COUNT and WINDOW_ERROR_COUNT hold at 0xFFFF instead of wrapping to 0, with six of
release 2.1's spare cells, in the metal and via layers alone. The RTL and bench change are the patches in
``eco/``. The layout change is ``flow/metal_eco.tcl`` on 2.1's final database with the table
``eco/metal_change.txt``, and the plan is the specification's section Metal-only change (release 2.2) in that commit. From release 3.0 the
patches, the table and 2.1's digest are no longer on the main line, and release 2.2 builds from ``786a6ab``.

Every figure below comes from the release run of commit ``786a6ab`` (``make signoff`` from a clean checkout,
121 minutes), unless a line names another run. Its rebuilt 2.1 layout had the final DEF digest in
``eco/release_2_1.txt``, so the change starts from the released layout.

The change
----------

The stage finds each counter's error term by query, from the counter's registers up to their three clock gates
and back from the shared enable to the gate that joins the error pulse with the core reset. It then connects
the spares of cluster c32 as the table says and moves the gate input onto the new term:

================  ============  ==========================  =============================
Pin               Was           Now                         Meaning
================  ============  ==========================  =============================
inverter_0/A      tie           ``_008195_``                stat_error inverted (a QN)
aoi22_0/A1, B1    tie           inverter_0/Y                stat_error
aoi22_0/A2        tie           ``_053092_``                NOT carry into bit 15
aoi22_0/B2        tie           ``_012697_``                NOT bit 15
``_054355_/A``    ``_008195_``  aoi22_0/Y                   NOT (stat_error AND NOT full)
nand2_0/A, B      tie           ``_053050_``, ``_053051_``  bits 12 and 13
nand2_1/A, B      tie           ``_053052_``, ``_053053_``  bits 14 and 15
nor2_0/A, B       tie           nand2_0/Y, nand2_1/Y        bits 12 to 15 all 1
ao22_0/A1         tie           ``net15887``                window_error inverted
ao22_0/B1         tie           ``_053164_``                carry into bit 12
ao22_0/B2         tie           nor2_0/Y                    bits 12 to 15 all 1
``remap15989/A``  ``net15887``  ao22_0/Y                    (NOT window_error) OR full
================  ============  ==========================  =============================

The spare names drop their ``spare_c32_`` prefix in the table. The AO22's A2 stays on the tie-high net, and
every other spare keeps every pin. The same table applied to 2.1's placed netlist gives the reference netlist
(``build/cortes_mc_2_2/layout/reference.v``), which the project's equivalence job proves equal to the patched
RTL with ``scan_en`` and ``scan_mode`` at 0: the equivalence job of the release run ended equivalent, with the
reference's extra cells dropped and the seven SRAMs compared at their pins (``make eco-equivalence``).

Route
-----

The 17 nets whose pins changed lost their wires and were routed again with the global and detailed router in
incremental mode, on M2 to M5, while every other net's wires were held as fixed shapes. The global route
took 1.4 s and the detailed route 6.6 s at 8 threads. The stage's record (``eco.rpt``)::

  cells_changed 0
  nets_changed 17
  nets_rerouted 17
  other_nets_rerouted 0
  nets_unrouted 0
  router_drc_markers 0
  antenna_nets 0

No blocking net had to be rerouted. Each new or changed net's routed length against the reach of its spare,
the straight-line and the Manhattan distance from the spare to the farthest pin it is wired to:

============================  ==============  =========================  ==============================
Net                           Routed um       Spare                      Reach, straight / Manhattan um
============================  ==============  =========================  ==============================
``eco_spare_c32_aoi22_0_y``   54.06           aoi22_0, to ``_054355_``   39.24 / 54.27
``eco_spare_c32_ao22_0_y``    38.09           ao22_0, to ``remap15989``  31.36 / 37.58
``net15887`` (window term)    100.31          ao22_0                     72.61 / 99.36
``_008195_`` (error term)     48.99           inverter_0                 36.08 / 48.28
``_053092_``, ``_012697_``    54.49, 53.51    aoi22_0                    39.24 / 54.27
``_053050_`` to ``_053053_``  62.41 to 63.85  nand2_0, nand2_1           45.79 / 63.83
``_053164_``                  58.92           ao22_0                     72.61 / 99.36
four nets inside the cluster  0.30 to 0.76
the cluster's two tie nets    5.98, 4.18
============================  ==============  =========================  ==============================

The routed lengths lie within a few um of the Manhattan reach, so the router took near-direct routes. The
spares sit 36 to 73 um in a straight line from their farthest pins, more than the 25 um that the spare plan
gives every cell to its nearest cluster: one cluster serves both counters, and the window counter's gate input
lies 66 um west of its registers.

Frozen layout and masks
-----------------------

Sign-off's ``[frozen]`` table compares the final DEF with 2.1's and keeps ports, base layers, placement, pins,
pin order, outline and the clock tree. Its figures at both grades:

==============================  ============  ============
Figure                          1.1 GHz       1.2 GHz
==============================  ============  ============
cells_added                     0             0
cells_removed                   0             0
cells_resized                   0             0
cells_moved                     0             0
nets_rerouted                   17            17
==============================  ============  ============

``make eco-masks`` compares the 2.1 and 2.2 GDS layer by layer (``scripts/compare_gds_layers.py``): all 556,217
instances are the same in master, place and orientation, no base layer differs, and 13 masks change: M1, V1,
M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7. The new wires use M2 to M5 and M1 at pins. M6, V5, V6 and
M7 change because the window term's net ran on M1 to M7 in 2.1 and its old run was removed before it was
routed again. Trimming only the end of that run would have left those four masks alone. The largest changes
by area are M4 (8.4 um2 of XOR) and M5 (6.9 um2).

Timing of the new paths
-----------------------

``make eco-paths`` reads the final DEF and SPEF at one corner a session and reports the worst path through each
used spare's output (``scripts/eco_paths.tcl``). Every new path ends at a clock gate's enable:

===========================  ===========================  =================  =================  =======
Spare                        Worst path                   Setup SS, 1.1 GHz  Setup SS, 1.2 GHz  Hold FF
===========================  ===========================  =================  =================  =======
aoi22_0 (ERROR_COUNT)        bit 1 to ``clockgate$_201``  +139.5 ps              +66.1 ps              +105.0 ps
ao22_0 (WINDOW_ERROR_COUNT)  bit 1 to ``clockgate$_207``  +117.0 ps              +43.6 ps              +171.3 ps
inverter_0                   stat_error                   +505.4 ps              +432.0 ps              +105.0 ps
nand2_0, nand2_1, nor2_0     bits 12 to 15                +359.7 ps              +286.3 ps              +175.9 ps
===========================  ===========================  =================  =================  =======

At 1.2 GHz the window counter's path runs through the incrementer's carry into bit 12 (773 ps), the AO22
(57 ps with its 38 um wire), the AND2 and inverter of 2.1 (133 ps) to the ICGx8DC's enable, whose check needs
77 ps. With the carry into bit 15, as first planned, it would have arrived about 70 ps later.

Sign-off
--------

Both configurations include the locked limits of their level names unchanged. Lines of the release run's log,
1.1 GHz (``signoff/cortes_mc_eco.toml``) and then 1.2 GHz (``signoff/cortes_mc_eco_1g2.toml``)::

  PASS  equiv        6 of 6 items passed, 201 s
  PASS  frozen       7 of 7 items passed, 210 s
  PASS  gatesim      24 of 24 items passed, 2638 s
  PASS  goals        15 of 15 items passed, 0 s
  SIGNOFF PASS cortes_mc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  PASS  frozen       7 of 7 items passed, 216 s
  PASS  gatesim      24 of 24 items passed, 2509 s
  PASS  goals        15 of 15 items passed, 0 s
  SIGNOFF PASS cortes_mc_1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own steps of the same run ended with ``signoff: 16 passed, 0 failed``. Antenna is not applicable
because the kit has no antenna rules (sign-off's own reason), as in release 2.1.

Before and after
----------------

Both releases' figures come from whole sign-off runs with ``--record``: 2.1 from the release run of
``211bc59`` (``runs/release_2_1.rst``), 2.2 from the release run of ``786a6ab``.

====================================  ===============  ==============  ===============  ==============
Figure                                2.1 at 1.1 GHz   2.2 at 1.1 GHz  2.1 at 1.2 GHz   2.2 at 1.2 GHz
====================================  ===============  ==============  ===============  ==============
setup at SS, func                     +99.6 ps         +99.6 ps        +26.2 ps         +26.2 ps
setup at TT, func                     +213.7 ps        +214.8 ps       +140.3 ps        +141.4 ps
setup at FF, func                     +258.2 ps        +259.6 ps       +184.8 ps        +186.2 ps
setup at SS, shift                    +603.2 ps        +603.2 ps       +603.2 ps        +603.2 ps
hold at FF, func and shift            +3.8 ps          +5.0 ps         +3.8 ps          +5.0 ps
hold at SS                            +17.3 ps         +17.3 ps        +17.3 ps         +17.3 ps
power, workload                       51.55 mW         51.55 mW        56.29 mW         56.29 mW
static IR drop                        1.36%            1.36%           1.48%            1.48%
placed cells                          53,624           53,624          53,624           53,624
cell area                             9,510.0 um2      9,510.0 um2     9,510.0 um2      9,510.0 um2
wire length                           435,977 um       436,530 um      435,977 um       436,530 um
vias                                  581,289          581,450         581,289          581,450
clock skew (sign-off)                 30.0 ps          30.0 ps         30.0 ps          30.0 ps
router violations, DRC                0                0               0                0
cells added, removed, resized, moved  no frozen table  0, 0, 0, 0      no frozen table  0, 0, 0, 0
nets rerouted                         not in record    17              not in record    17
16x16 bi luma cycles                  247.00           247.00          247.00           247.00
small bi luma cycles                  68.83            68.83           68.83            68.83
lines, branches covered               99.9%, 99.8%     99.9%, 99.8%    99.9%, 99.8%     99.9%, 99.8%
mutants caught                        93.3%, 90.0%     93.3%, 90.0%    93.3%, 90.0%     93.3%, 90.0%
====================================  ===============  ==============  ===============  ==============

Hold at FF moved from +3.8 to +5.0 ps on the same path, from ``scan_in[0]`` through its hold cell to the status
crossing's ``held_data[64]`` scan input: sign-off times the input from its port register, whose clock arrives
1.4 ps later on the changed layout. Setup at SS, power and IR drop are 2.1's to the figures given, and the
wire length grew by 552 um and the vias by 161.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on release 2.2
     - Seen to fail on
   * - bench on the patched RTL (sign-off, both grades)
     - every run passes; ``illegal`` now drives ERROR_COUNT past 0xFFFF and ``ring`` WINDOW_ERROR_COUNT, each with a core reset, a ring write and a ring reset around a held count
     - 2.1's RTL (ERROR_COUNT reads 000f past its top), a core reset gated by full, only one counter saturating (each fails ``illegal`` or ``ring``); main's unpatched bench fails ``ring`` on the patched RTL
   * - gate simulation of the reference and the final netlist (sign-off)
     - every run passes on both netlists from the four starts, at both grades (sign-off gatesim)
     - the same bench
   * - reference against the patched RTL (``make eco-equivalence``)
     - EQUIVALENT
     - the reference with aoi22_0/B2 on bit 14's QN, and the reference against 2.1's RTL (both without proof, exit 2)
   * - base digest (``make eco-base``)
     - the rebuilt 2.1 DEF has the recorded digest
     - a copy with one line added
   * - floorplan and spare check with the used list (``make eco-check-floorplan``)
     - 6 used spares off the ties where listed, 772 others on their 2.1 nets, reach 22.92 um straight and 30.67 um Manhattan
     - a used spare left off the list; an unused spare's input moved from the tie-low to the tie-high net
   * - masks (``make eco-masks``)
     - 13 masks; base layers and all 556,217 instances unchanged
     - a copy with one M3 box added (M3 only); a copy with one cell moved a site (base CHANGED, exit 1)
   * - new paths (``make eco-paths``)
     - worst setup at SS +117.0 ps at 1.1 GHz and +43.6 ps at 1.2 GHz, worst hold at FF +105.0 ps
     - fails on negative slack, not seen to fail
   * - scan shift, final netlist
     - 9 chains, 3,228 shift cycles, SCAN PASS
     - release 2.1's record
   * - four-state reset, patched RTL and final netlist
     - XPROP PASS on both
     - release 2.1's record
   * - clock skew (own script)
     - 47.7 ps at SS and 32.9 ps at FF (limits 80 and 73 ps), port registers within 10.3 ps, as in 2.1
     - release 2.1's record
   * - timing models against the flat block
     - within +11.2 and -9.5 ps (limit 15 ps)
     - release 2.0's record
   * - abstract LEF
     - release 1.2's digest
     - release 1.2's record

The bad inputs of the bench were one-line edits of ``cmc_core_regs.sv`` in a scratch copy, run on the patched
bench in the simulator with the ``illegal``, ``ring`` and a separate saturation run; those of the checks were
scratch copies of 2.1's DEF, GDS and reference netlist. None of them is kept in the repository.


What failed or went unchecked
-----------------------------

- The window counter needed four spare gates, not the two or three the plan first gave, because its carry into
  bit 15 comes too late for the clock gate 66 um away at 1.2 GHz. The carry into bit 12 with bits 12 to 15
  holds +43.6 ps at 1.2 GHz.
- The change cost 13 masks, M1 to M7 and V1 to V6, not the M1 to M5 and V1 to V4 that the new wires use: the
  stage reroutes each changed net whole, and the window term's old run used M6 and M7.
- The spares sit 36 to 73 um in a straight line from their farthest pins, beyond the 25 um reach that the spare
  plan gives each cell, because one cluster serves both counters. The farthest placed cell from any cluster is
  22.92 um in a straight line and 30.67 um Manhattan.
- The first attempt to add the saturation test as a thirteenth bench run failed sign-off's design check (at most
  12 runs), so the saturation parts run inside the ``illegal`` and ``ring`` runs.
- The checks of the reads after a ring reset and of CMD_COUNT's wrap inside the saturation parts were seen to
  fail only on a changed bench, since no change of ``cmc_core_regs.sv`` reaches them.
- While writing the bench, a read whose header reached the ring node 5 ring cycles after a ring reset was
  answered 3 cycles later with 0x0000 while the core held 0xFFFF. The specification says frames in the first
  8 ring cycles are lost, and the open item on the ring copy after a ring reset rests on that. The released
  bench sends nothing in that window, and this was not checked on 2.1 or against the RTL.
- Release 2.1's core skew (47.7 ps at SS) comes from the SRAM clock taps, which arrive about 22 ps before their
  registers (``runs/clock_skew_2_1.rst``). That is a fault of the tap rule, but a metal-only change keeps 2.1's
  tree (``clock_tree`` is frozen), so it stays for the next base-layer revision.
- Not run: a gate-level simulation of a saturated counter that runs into a window cut by a core reset, and DRC
  of the change beyond sign-off's deck.

