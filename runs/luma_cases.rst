Luma cases
==========

The workload run measured HEVC luma at 10 bits only, while the throughput targets of the requirement name no
standard. The run now measures both figures in each of the eight luma cases, HEVC, H.264, VP9 and AV1 at 8
and 10 bits (the specification, section Throughput figures), and prints the worst case as the figure. We ran
it on the release 1.0 RTL, which is unchanged at this commit (``git diff 72c03dd -- rtl`` is empty).

Figures
-------

From sign-off's bench check, which builds the testbench in Verilator (``signoff run ... --only
lock,design,bench``, 16 of 16 items passed, workload run 0.5 s), L = 3. Seeds 2 and 3 gave the same figures. Floors are the H side's
cycles for the block pair, which bind every case; the switch cost is the loss per pass switch.

==============  =============  =======  ===========  =============  =======  ===========
Case            16x16 bi       Floor    Switch cost  4x8 and 8x4    Floor    Switch cost
==============  =============  =======  ===========  =============  =======  ===========
HEVC 8 bits     246.00         246      0.00         60.25          50       5.12
HEVC 10 bits    246.00         246      0.00         68.50          60       4.25
H.264 8 bits    246.00         224      11.00        64.17          42       11.08
H.264 10 bits   247.00         224      11.50        68.83          50       9.42
VP9 8 bits      246.00         246      0.00         60.25          50       5.12
VP9 10 bits     246.00         246      0.00         68.50          60       4.25
AV1 8 bits      246.00         246      0.00         60.25          50       5.12
AV1 10 bits     246.00         246      0.00         68.50          60       4.25
target          253.3                                72
==============  =============  =======  ===========  =============  =======  ===========

::

  FIGURE lanes 3
  FIGURE large_block_cycles 247.00
  INFO large_block_worst_case h264_10bit
  FIGURE small_block_cycles 68.83
  INFO small_block_worst_case h264_10bit
  BENCH PASS

Every case meets both targets. The worst case moves the figures from 246.00 and 68.50 to 247.00 and 68.83.
With the RTL built at four lanes (the simulator, ``CMC_LANES=4``) the worst cases are 190.00 (H.264 10 bits,
target 190) and 55.00 (HEVC, VP9 and AV1 10 bits), with H.264 8 bits at 189.00 and 51.25.

The release record's figure of about 570 cycles a block for H.264 10-bit 16x16 bi-predicted luma has no run
behind it. No run of the release RTL reproduces it: scratch runs of the old workload in H.264 with each of the
16 fraction pairs held on both lists gave 247.00 at 10 bits and 246.00 at 8 bits in every pair. The figure is
withdrawn from the release note and the README.

Where H.264 loses cycles
------------------------

We traced the scheduler's issue and close events, the H side's pass start and end, the V side's strip fills
and tile returns, and the scheduler's hold reasons, in a scratch copy of the bench (not committed). Cycles of
one bank's loop in the 10-bit large stream:

====================================  =====  =========================================
event, bank 0                         cycle  wait
====================================  =====  =========================================
pass issued to bank 0                 1571
H side starts, ends its last read     1573   108 cycles of window reads and lanes
                                      1681
close of bank 0 broadcast             1689   bank 1 drained (its V tiles back at 1685)
V side's first strip fill of bank 0   1706   last tile write and the written flag
V side returns the 48 tiles           1814   four strips of 29 cycles
next pass issued to bank 0            1818   247 cycles after the first
====================================  =====  =========================================

An H.264 luma pass takes 48 tiles (two planes), so a bank holds one pass, and the H side can start a pass only
when the V side has returned the pass before the previous one. One bank's loop (H pass, close and written
flag, V pass, tile return) then sets the rate: the H side waits about 10 cycles at each pass, and the V side
about 21. HEVC, VP9 and AV1 passes take 24 tiles, two fit a bank, and the H side runs back to back.

In the small stream the scheduler holds on V credits in 1,015 of the 1,047 measured cycles at 8 bits (the
pass fits and the window is full). The V side reads both planes for each strip of an H.264 pass, so it drains
its four descriptors more slowly than the H side fills them.

No case lies above its target, so there is no cause to fix, the RTL is unchanged, and no ECO was made.

The whole sign-off run on the release layout with this bench (commit ``3398ea1``, ``--record``) gave SIGNOFF
PASS, 28 passed. Its record moved in three figures: the two bench figures, and power on the workload's
activity from 73.5 to 72.6 mW, since the run now spends most of its cycles in eight modes and no longer in
HEVC alone. Mutants were caught as before, 28 of 30 and 18 of 20, with the same four survivors.

::

  figures: bench_lanes=3 bench_large_block_cycles=247 bench_small_block_cycles=68.83 ... power_mw=72.633
           period_ns=0.909 setup_slack_ns=0.029025 hold_slack_ns=0.008012 ... large_block_cycles_at_4_lanes=185.25
  SIGNOFF PASS cortes_mc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Checks seen to fail
-------------------

- A scratch RTL copy that holds each VP9 8-bit pass issue for 140 cycles: only ``vp9_8bit`` failed, at 282.00
  against both targets, with BENCH FAIL. The old workload passed the same copy at 246.00 and 68.50.
- A scratch bench that divided each window by count + 4: eight cases fell below their floors and the run
  failed. The other eight stayed above, so the floor check catches only gross errors.

Staging-horizon mutants
-----------------------

The two survivors of the mutant draw in the H side's staging horizon (``cmc_hside``, bit 2 of ``horizon[1]``
stuck at 1 in ``horizon_latest``, and bit 0 of the horizon's written value stuck at 1) were built in scratch
copies and run through the eight-case workload:

==============  =========  ==========  ===========
H.264 case      release    bit 2 of 1  bit 0 of 1
==============  =========  ==========  ===========
8 bits, 16x16   246.00     246.00      246.00
8 bits, small   64.17      64.17       64.33
10 bits, 16x16  247.00     247.00      247.00
10 bits, small  68.83      68.83       69.00
==============  =========  ==========  ===========

Each only makes the horizon more conservative, and the targets leave 6.3 and 3.2 cycles a block in the worst
case, so the H.264 targets do not catch them. Over six of the twelve bench runs they add 0 to 11 cycles in
all. The specification gives no cycle count finer than the targets that a test could hold them to, so they
stay listed as survivors.

``make signoff`` from a clean checkout of commit ``59d6d78`` rebuilt every stage, the views and their checks
in 47 minutes, and gave SIGNOFF PASS (28 passed, the record check among them) with all eight of the project's
own steps passing. Its final DEF is identical to the release build's.

Not run
-------

The sustained run at four lanes ran in the project's simulator only, not in sign-off's. Weighted
prediction and chroma are outside the eight cases.
