Release 3.0: new base layers for the same slot
==============================================

Release 3.0 is a tape-out revision of the slot of release 2.2, with new base layers and the same outline, pins,
pin order and abstract. It folds 2.2's saturating ERROR_COUNT and WINDOW_ERROR_COUNT into the RTL and the
bench, states the ring reset cycle by cycle and tests it for three releases of the synchronizer, taps the SRAM
clocks by arrival, repairs hold on the routed layout toward the flow's 10 ps margin, and holds the flow's
timing to sign-off's. Release 3.0 is commit ``9ad89c7``.

Every 3.0 figure below comes from the release run of that commit (``make signoff`` from a clean checkout,
111 minutes), unless a line names another run. The release run's final DEF has the digest in
``eco/release_3_0.txt``, the same as the development build of the same commit, so the figures of the own
scripts run on that build are the release layout's. Release 2.2's figures come from its release run of
``786a6ab``, and its skew, SRAM offsets and hold cells from today's skew script on that run's final layout.

Sign-off
--------

Both configurations include the locked limits of their level names unchanged. Lines of the release run's log:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2487 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       1 of 1 items passed, 99 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cortes_mc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  gatesim      24 of 24 items passed, 2392 s
   PASS  faults       1 of 1 items passed, 91 s
   SIGNOFF PASS cortes_mc_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's own steps of the same run ended with ``signoff: 16 passed, 0 failed``: the layout, views, model
check and abstract against release 1.2's digest, the floorplan and spare rules, the spare listing, scan hold
by cause, the skew script on the tree database and at both grades' limits on the final layout, the scan shift
through all nine chains, the four-state resets on the RTL and the final netlist, the ring reset releases and the
SLVT share.

2.2 against 3.0
---------------

Slacks are sign-off's, in ps. Skew, SRAM offsets and hold cells are the skew script's on the final layout
(``make clock-skew``), the scan input count is ``make scan-hold``, and the reach is ``make check-floorplan-final``.

====================================  ====================  ====================  ====================  ====================
Figure                                2.2 at 1.1 GHz        3.0 at 1.1 GHz        2.2 at 1.2 GHz        3.0 at 1.2 GHz
====================================  ====================  ====================  ====================  ====================
setup at SS, TT and FF, func          +99.6, +214.8,        +89.7, +206.3,        +26.2, +141.4,        +16.3, +132.9,
                                      +259.6                +266.7                +186.2                +193.3
setup at SS, shift (100 MHz)          +603.2                +520.4                +603.2                +520.4
hold at FF and at SS                  +5.0 and +17.3        +13.1 and +32.4       +5.0 and +17.3        +13.1 and +32.4
worst hold path at FF                 ``scan_in[0]`` to     spare flop to         as at 1.1 GHz         as at 1.1 GHz
                                      ``held_data[64]``     ``next_m0[2]`` (SI)
core skew with SRAM pins, SS / FF     47.7 / 32.9           48.9 / 33.7           the same              the same
core skew without them, SS / FF       31.9 / 19.5           35.0 / 16.6           the same              the same
SRAM offsets from target, SS          -2.2 to +9.8          -6.9 to +6.4          the same              the same
SRAM offsets from target, FF          +1.5 to +10.4, fails  -4.0 to +3.5          the same              the same
port registers from the mean          8.8 / 10.3            11.1 / 7.4            the same              the same
hold cells, all                       1,350                 2,084                 the same              the same
hold cells in front of scan inputs    302                   896                   the same              the same
SRAM input bits on hold cells         271 of 1,154          243 of 1,154          the same              the same
placed cells                          53,624                54,056                53,624                54,056
power, sustained workload             51.55 mW              50.81 mW              56.29 mW              55.48 mW
static IR drop                        1.36%                 1.50%                 1.48%                 1.63%
SLVT share                            10.8%                 11.3%                 10.8%                 11.3%
farthest cell from a spare cluster    22.92 / 30.67 um      22.90 / 30.19 um      the same              the same
(straight / Manhattan)
16x16 and 4x8/8x4 bi luma cycles      247.00 and 68.83      247.00 and 68.83      the same              the same
coverage, lines and branches          99.87%, 99.84%        99.87%, 99.84%        the same              the same
mutants caught                        28 of 30, 18 of 20    28 of 30, 18 of 20    the same              the same
timing models against flat block      within 11.2 ps        within 13.5 ps        the same              the same
router violations, DRC                0, 0                  0, 0                  0, 0                  0, 0
CI from a fresh clone                 15.2 minutes          12.9 minutes          (one CI run)          (one CI run)
====================================  ====================  ====================  ====================  ====================

Release 2.2's skew, SRAM offsets and hold cells are the skew script of ``9ad89c7`` run on 2.2's final layout;
its count of all hold cells (1,350) follows today's rule (``hold<n>`` instances and the kit's delay cells that
are no SRAM clock trim), so it differs from the 1,186 of 2.2's record. The 3.0 port-register offsets and hold
figures at FF are the same at both grades because the layout is one.

Ring reset as the benches saw it
--------------------------------

``make ring-reset`` in the release run, with ERROR_COUNT at 0x0007 before each reset and the core out of reset
and idle. Each cell gives MODE, STATUS and ERROR_COUNT of the read whose header came in that cycle (ID read
0x4D43 in every answered cycle), or "lost":

=============  =====================  =====================  =====================
Header cycle   Nominal release        Taken one edge early   Taken one edge late
=============  =====================  =====================  =====================
0 to 3         lost                   lost                   lost
4              lost                   0000, 0004, 0000       lost
5              0000, 0004, 0000       0000, 0004, 0007       lost
6              0000, 0004, 0007       0000, 0004, 0007       0000, 0004, 0000
7 to 9         0000, 0004, 0007       0000, 0004, 0007       0000, 0004, 0007
10             0000, 0004, 0007       0000, 0000, 0007       0000, 0004, 0007
11             0000, 0000, 0007       0000, 0000, 0007       0000, 0004, 0007
12             0000, 0000, 0007       0000, 0000, 0007       0000, 0000, 0007
=============  =====================  =====================  =====================

The first answered cycle is 5, 4 and 6, mode transfer pending reads 1 from the first answered cycle to the
fifth after it, and the counter reads 0 in the first answered cycle and its copy from the next, as the
specification's tables allow. The sign-off bench's ring_reset run, which can only release nominally, saw the
nominal column with CMD_COUNT at 0x0012, and its illegal run read 0x0000 in cycle 5 after a ring reset with
ERROR_COUNT held at 0xFFFF.

What changed and why
--------------------

- Function. The counters saturate as ordinary RTL (``rtl/cmc_core_regs.sv``). Release 2.2's bench tests
  stay, and the ring_reset run now reads MODE, STATUS, ID and CMD_COUNT with one read per ring reset in each
  header cycle 0 to 12 after a nominal release. The illegal run reads the held ERROR_COUNT in cycle 5 after a
  ring reset and expects 0. Sign-off's fault check plants a ring copy kept through a ring reset
  (``tests/faults/ring_copy_kept.patch``) and the bench catches it ("caught by bench:run/test=illegal,seed=1" at both grades).
- Ring reset releases. ``make ring-reset`` forces the reset synchronizer's first flop to take the release one
  edge early and one edge late, besides the nominal release, and checks every register in every cycle 0 to 12
  against the specification's tables. It failed with 24 errors on a scratch copy with a third synchronizer
  flop (first answered cycle 6 in place of 5).
- SRAM clock taps. The tree stage tries the two tree nets of each level nearest each SRAM's gate, with seven
  buffer sizes and four delay cells as trims, and keeps the one nearest the target offset (-25 ps at SS, -22
  ps at FF from the mean of the SRAM's write registers, derived in the specification, section SRAM clock
  taps). All seven SRAMs land within 7 ps of it on the final layout. The skew script fails on release 2.1's
  and 2.2's layout, on window SRAM 0 at FF (+10.4 ps from the target), and on release 2.0's on all seven
  SRAMs at both corners (+15.0 to +29.8 ps).
- Hold after routing. The ECO stage now repairs hold on extracted wires toward 10 ps in both modes whenever
  hold is under that margin, with a setup guard of 15 ps. On the release layout it added 548 cells
  and rerouted 1,094 nets, and the flow's hold at FF went from +9.1 to +11.9 ps.
  No path keeps less than 10 ps in sign-off at either grade.
- Flow against sign-off. The flow times hold with early data cells at 0.90 at every stage and early data wires
  at half their delay on estimated wires, so that it reads hold no better than sign-off (integration notes,
  section Timing the block flat). That section also gives the causes of release 2.1's -3.7, +20.8 and
  +26.2 ps and the settings that reproduce sign-off from the hand-off views.

Costs
-----

The hold margin costs cells. The table compares builds of the same RTL, each a full flow at 1.2 GHz; the
counts are the skew script's and ``make scan-hold``'s, and "sign-off" is ``--only slack`` at 1.2 GHz.

============================================  ============  ==========  =============  ===============  ==========  ===========================
Build                                         Placed cells  Hold cells  Scan-input     SRAM input bits  Flow hold   Sign-off, 1.2 GHz,
                                                                        hold cells     on hold cells    at FF       setup SS / hold FF
============================================  ============  ==========  =============  ===============  ==========  ===========================
taps by arrival, repair after routing only    53,063        1,086       not run        188              +8.1        +21.1 / +9.3
below 0, no flow derates (``d9482a3``)
release flow, wire derate only (trial E1)     53,814        1,842       701            306              +12.1       +15.4 / +12.0
release flow, cells at 0.93 (trial E2)        53,954        1,946       814            241              +11.6       not run
release (``9ad89c7``, cells at 0.90)          54,056        2,084       896            243              +11.9       +16.3 / +13.1
============================================  ============  ==========  =============  ===============  ==========  ===========================

The first row is the build of the branch with the taps alone, at 6 threads. The two trials changed only
``flow/corners.tcl`` and ran from the release's placement at 6 threads, so they are not flows of any commit.

The cell derate puts about 240 cells more than the wire derate alone, and the repair toward 10 ps after
routing adds about 550 on the release layout. Without the cell derate the flow read hold 0.1 ps better than sign-off on its final
stage, so the cell derate stays. The hold cells in front of scan inputs rose from 302 in 2.2 to 896, above
release 2.1's bar of half of 2.0's 1,496. That bar belonged to 2.1's chain order, which 3.0 keeps, and we
list the rise as a cost of the hold margin.

Setup at 1.2 GHz fell from +26.2 to +16.3 ps. The worst path is now a V filter sum (``u_vside.u_filter``),
not the H side's horizon, and the unit slack table in the integration notes shows the V and H sides at 13 to
14 ps at 1.2 GHz. Both grades pass, and the 1.1 GHz part keeps +89.7 ps.

What failed or went unchecked
-----------------------------

- The four mutant survivors of every release since 1.1 stay (1, 36, 105 and 106; ``signoff/pending``).
- The hold cells in front of scan inputs rose from 302 to 896, above release 2.1's bar of 748, as a cost of
  the hold margin (section Costs).
- The flow reads hold no better than sign-off at the worst endpoint only. On the layout of ``be7a699``, 174
  endpoints under 25 ps still read up to 7.3 ps better at the tree stage, 125 up to 5.1 ps at global route
  and 3 up to 2.4 ps at the final stage.
- With the block's constraints the router's timer reads -0.2 ps of setup at SS at 1.2 GHz on sign-off's own
  parasitics, where sign-off reads +16.3 ps, because of a multi-input switching term that OpenSTA lacks. The
  flow times with ``scan_en`` free, where the term does not arise on that cone, and reads +13.1 ps. Why the
  case analysis of ``scan_en`` switches the term on was not found.
- In every ring reset of both benches the counters' first copy came in the cycle after the first answered
  one. The other case that the specification allows, 0 in that cycle too (a copy that the core starts only
  after the reset), never occurred, because the core always had a copy in flight. The forced releases run on
  the RTL only, not on the netlists.
- The SRAM offset check fails on release 2.1's layout by 0.4 ps only (window SRAM 0 at FF), and passes at SS;
  it fails clearly on 2.0's. The target was derived on 3.0 layouts; the tree stage aims 3 ps and 2 ps early
  from three builds' routing shift, an empirical correction.
- Every figure that touches an SRAM rests on typical-only views and is an estimate, and the SRAM cells of the
  GDS are empty.
- The E1 and E2 trial builds ran at 6 threads from the release placement, so they are not exact flows of any
  commit; E2 had no sign-off run.
