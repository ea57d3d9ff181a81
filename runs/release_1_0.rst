Release 1.0
===========

Release 1.0 of CORTES-MC is commit ``72c03dd``. The commits after it up to ``552346a`` change only the
testbench and documents, none of which a flow stage reads; the power and area recovery of release 1.1 follows
(record *Power and area recovery*).

What the release holds
----------------------

- The RTL at three filter lanes (four with ``CMC_LANES`` = 4), the reference model and the self-checking
  bench of 12 runs, the scan shift and four-state reset benches.
- The constraints of both modes, synthesis, floorplan with the frozen outline, scan swap and stitching,
  placement, clock tree, routing, the ECO stage, GDS merge and views, all driven by ``make``.
- The sign-off configuration and the specification's limits, and the documents: the specification, the
  interface, the integration notes and the design review.

``make views`` builds the hand-off views into ``build/cortes_mc/views`` (sizes from the release run):

==========================  ============
View                        Bytes
==========================  ============
cortes_mc.gds                119,339,240
cortes_mc.lef                     68,583
cortes_mc.spef                81,850,761
cortes_mc.v                    8,809,870
cortes_mc_func.sdc                 5,516
cortes_mc_func_FF.lib            944,585
cortes_mc_func_SS.lib            923,725
cortes_mc_func_TT.lib            939,414
cortes_mc_shift.sdc                3,586
cortes_mc_shift_FF.lib           966,265
cortes_mc_shift_SS.lib           944,800
cortes_mc_shift_TT.lib           962,687
==========================  ============

The SPEF is one file because the kit ships one set of extraction rules; it serves SS, TT and FF alike.

The clean-checkout run
----------------------

``make signoff`` ran once in a fresh clone of ``72c03dd`` with an empty ``build/``, at 8 threads. It
rebuilt synthesis, the layout, the ECO stage, the GDS and the views, read back the timing models, ran the
whole sign-off and the project's checks, and took 2,000 s (33 minutes)::

  VIEWS CHECK PASS: 6 models, 0 faults
  ABSTRACT CHECK PASS
  SIGNOFF PASS cortes_mc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  signoff: 8 passed, 0 failed

The record check passed (19 of 19 figures within 2% of ``signoff.csv``), and the routed DEF is identical,
byte for byte, to that of the record run on commit ``190125f``, so every figure of the README's table holds
for the release: setup +29.0 ps at SS, hold +8.0 ps at FF, 246.00 and 68.50 cycles, 66,158 placed cells,
1.83% IR drop, 0 DRC markers. The project's own checks (floorplan rules, skew script, scan shift, four-state
reset on the RTL and the placed netlist, SLVT share) all passed. The README and the run agree.

Timing models against the flat block
------------------------------------

``make check-views`` read each model in a wrapper under the integrator's constraints and compared every
port's worst setup and hold slack with the flat block's at the same corner. Functional mode, in ps, worst
slack on each side and the range of model minus flat over the interface's ports:

=================  =====  ======  ======  ======  ============
Interface          Check  Corner  Flat    Model   Difference
=================  =====  ======  ======  ======  ============
commands           hold   SS      42.5    44.8    -0.1, +2.7
commands           hold   FF      28.1    28.8    -0.1, +1.1
commands           setup  SS      73.9    76.4    -0.3, +2.6
commands           setup  FF      244.3   245.1   +0.0, +1.0
predictions        hold   SS      68.5    70.9    -0.0, +2.5
predictions        hold   FF      26.7    27.6    +0.0, +0.9
predictions        setup  SS      56.9    60.8    -0.4, +3.9
predictions        setup  FF      242.1   243.0   -0.1, +0.9
reference stream   hold   SS      70.1    66.7    -3.5, +2.3
reference stream   hold   FF      25.7    26.4    -1.6, +0.9
reference stream   setup  SS      84.3    82.4    -1.9, +2.5
reference stream   setup  FF      279.9   278.3   -1.6, +1.0
register ring      hold   SS      40.0    38.9    -11.2, +2.6
register ring      hold   FF      14.3    12.6    -5.8, +1.1
register ring      setup  SS      2364.1  2354.8  -9.3, +2.2
register ring      setup  FF      2605.8  2601.1  -4.7, -0.0
scan               hold   SS      54.6    57.2    +2.4, +2.8
scan               hold   FF      17.2    18.1    +0.9, +1.1
scan               setup  SS      178.9   181.4   +2.1, +2.6
scan               setup  FF      307.4   308.3   +0.6, +0.9
=================  =====  ======  ======  ======  ============

Shift mode gives the same picture with its long budgets, and every port of the six models lies within the
check's tolerance of 15 ps.

Open items
----------

- Placed cells: 66,158 against the requirement's "about 50,000" (32% over). Three lanes are the nearer of
  the two counts built; the lanes are a smaller share of the block than planned (``lanes.rst``).
- Four mutants survive (28 of 30 and 18 of 20 caught). Two are equivalent over reachable states; two only
  delay H.264 luma rows, which no cycle budget of the specification covers.
- H.264 10-bit 16x16 bi-predicted luma takes about 570 cycles a block, because the bank hand-over serializes
  its two-plane passes. No target covers it.
- The SRAMs have typical-only views and no layout: every SRAM figure is an estimate, and their GDS cells are
  empty for the integrator to fill.
- The timing models read the register ring's ports up to 11.2 ps below the flat block.

Correction
----------

The open item on H.264 above is wrong. No run gave the figure of about 570 cycles, and the eight-case
workload run on this release's RTL measured 247.00 cycles a block for H.264 10-bit 16x16 bi-predicted luma
and 68.83 for its 4x8 and 8x4 blocks, inside both targets (``luma_cases.rst``). Every luma case of this
release meets both targets.
