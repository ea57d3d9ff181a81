Release 3.2: RTL repairs at the ports and new layouts of both parts
===================================================================

Release 3.2 repairs five defects that cases run through the ports of release 3.1's RTL showed, and lays out
the 4.5:1 part and the 2:1 derivative again from the repaired RTL, in the same outlines, pin orders and slots.
Release 3.2 is commit ``d928f4f``. Every 3.2 figure below comes from the release run of that commit
(``make signoff`` from a clean checkout, 165 minutes) unless a line names another run. The release run rebuilt
both layouts to the final DEF digests in ``eco/release_3_2.txt`` and ``eco/release_3_2_2x1.txt``, which were
recorded from the development build of the same flow, so the own scripts' figures of that build are the release
layouts' figures. Release 3.1's figures come from its release run of ``7e48cf2``.

The defects
-----------

The testbench and the reference model were unlocked for the repair. Each new check sits inside an existing
sign-off run (the bench keeps its 12 runs) or in the new own testbench ``make core-not-ready``, and each was run
on 3.1's RTL first:

=========  ===================================================  ==========================================================
Defect     Check                                                On release 3.1's RTL
=========  ===================================================  ==========================================================
VP9        directed, part ``vp9_kernels``, and the model's      ``got data 00fb000400fb0004...`` for ``00f7000800f70008``
           table check                                          (4 and 251 for 8 and 247); every VP9 block of the random
                                                                runs differed once the model had VP9's tables
Mode set   core_reset and both_resets, parts ``mode_write``     case A 15 of 15 trials predicted as AV1 at both grades;
                                                                case B ``cmd_ready high 7.061 ns after core_rst_n rose,
                                                                with ring_rst_n still low`` in 18 of 36 phase pairs at
                                                                1.1 GHz and 36 of 36 at 1.2 GHz
CMD_COUNT  ring, part ``held_commands``                         ``register CMD_COUNT with windows held back reads 0003,
                                                                expected 0004``
AV1        directed, part ``av1_weights``                       ``w 256,0 ... expected data 00ff00ff..., got data 0000``,
weights                                                         all 35 blocks of the part
Not ready  ``make core-not-ready``                              ``STATUS word 0000, core not ready 0 while the core waits
                                                                for its mode set``, 41 errors at 0.909 ns and 43 at
                                                                0.833 ns; with the jitter off the same bench passed
=========  ===================================================  ==========================================================

The repairs are in the specification (sections Coefficients, Weighting, Minimum reset lengths and Mode and status
crossings) and the interface (sections Command word and Registers):

- VP9 takes its own regular, smooth and sharp tables, selected by the standard in the coefficient ROM. VP9's
  largest tap sums (sharp at fraction 8, +182 and -54) stay inside AV1's (+184 and -56), so no width changed. The
  ROM's tables were typed from the specification, and the model's separately from the standard's tables. The
  two agree on every block of the bench, and the model's check holds the row sums, the mirror of rows f and
  16 - f and VP9 regular fraction 1.
- AV1's weights enter the weighting as 10-bit constants, zero-extended for AV1 and sign-extended for HEVC and
  H.264.
- The mode crossing's receiver delivers only a request that it has first seen low after its release, judged one
  cycle after its synchronizer holds real samples, and acknowledges a stale one without delivering it. The
  sender is then free for the ring's resend of the current MODE on the core's request. The status crossing keeps
  its behaviour. The specification derives that 24 core cycles of reset cover the abandoned transfer, with
  5.9 ns of margin at 1.1 GHz and 4.2 ns at 1.2 GHz.
- A legal command is counted in its first cycle in the capture register.
- Core ready is one core flop that reaches the ring through one synchronizer, and the ring's status copy reads
  as cleared while that level is 0.

The first repair of the last item sent core not ready through its synchronizer. ``make core-not-ready`` failed
on it at once: ``STATUS word 0004, core not ready 0 while the core is in reset``, four ring cycles after the
ring's release, because the synchronizer's reset value read as ready until it had taken the core's level. The
level now crosses as core ready, whose reset value reads not ready, and the same bench passes at both periods.
On the repaired RTL sign-off's bench passes 16 of 16 items at both grades, with 247 and 68.83 cycles as before.

Layouts
-------

The repaired netlist places 17,419.8 um2 of instances at the floorplan stage, 55.0 um2 more than 3.0's. The
derivative's floorplan stage stopped on its 53% rule (``cells and macros need 32867.5 um2 of core at 53%, the core
has 32764.1 um2``), since the die is fixed at 472 rows of 4,761 sites. The slot and the specification's limits
hold that die, so the derivative's settings now allow 53.2%. The floorplan check reports 53.14% for the
derivative and 51.03% for the 4.5:1 part.

The first layouts of both parts reached sign-off's slack with room, but two checks failed:

- Sign-off's port buffer check failed on the 4.5:1 part: ``core_rst_n`` met two reset flops with no buffer. The
  placement's repair had put a buffer on the port, so the tree stage added none, and the tree stage's setup repair
  then took it out with 137 others. Every port buffer is now kept as it is from the tree stage on.
- The skew script failed on both parts. On the derivative's tree database window SRAM 0 lay -11.3 ps and window
  SRAM 3 -10.9 ps from their targets, after the tree stage's repair had moved them by up to 4.6 ps, and on the
  4.5:1 part's routed layout window SRAM 0 lay -15.7 ps from its target at SS. Both parts' settings now give a
  window of 5 ps, and the tree stage sizes a tap buffer again after its repair, as the ECO stage does on the
  extracted wires.

On the release layouts the tree stage resized four taps on each part (for example window SRAM 0 of the 4.5:1
part from -8.8 / +1.1 ps to +3.2 / +5.7 ps at SS / FF, predicted), and the ECO stage four more on each.

Sign-off
--------

All three configurations include the locked limits of their level names unchanged. Lines of the release run's log:

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 93 s
   PASS  gatesim      24 of 24 items passed, 2285 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       1 of 1 items passed, 131 s
   SIGNOFF PASS cortes_mc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  crossings    8 of 8 items passed, 370 s
   PASS  gatesim      24 of 24 items passed, 2279 s
   SIGNOFF PASS cortes_mc_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  crossings    8 of 8 items passed, 349 s
   PASS  gatesim      24 of 24 items passed, 2128 s
   PASS  mutants      2 of 2 items passed, 2170 s
   PASS  faults       1 of 1 items passed, 132 s
   SIGNOFF PASS cortes_mc_2x1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   signoff: 31 passed, 0 failed

The project's own steps of the same run passed 31 of 31: both layouts to their recorded digests, the metal-only base check, both view sets with their model checks, the abstract against release 1.2's digest, the three sign-off runs, and on each layout the floorplan and spare rules, the spare listing, scan hold by cause, the skew script on the tree database and the final layout, the scan shift through all nine chains, the four-state resets and the SLVT share (12.9% and 13.1%), then the ring reset releases and the core-not-ready test on the RTL. CI from a fresh clone of the same commit passed 20 of 20 steps in 1121 s, at low priority beside the release run.

3.1 against 3.2
---------------

Slacks, power, IR drop and cells are sign-off's; skew, SRAM offsets and hold cells are the skew script's on the
final layout (``make clock-skew``), the scan input count is ``make scan-hold`` and the reach is
``make check-floorplan-final``, all on the development build whose final DEF digests are the release's.

=======================================  ===================  ===================  ===================  ===================
Figure                                   3.1, 4.5:1 (3.0)     3.2, 4.5:1           3.1, 2:1             3.2, 2:1
=======================================  ===================  ===================  ===================  ===================
setup at SS, func, 1.1 GHz               +89.7                +88.6                +91.9                +95.7
setup at SS, func, 1.2 GHz               +16.3                +15.2                not offered          not offered
setup at TT and FF, func, 1.1 GHz        +206.3, +266.7       +213.1, +271.8       +210.3, +270.2       +208.2, +269.0
setup at SS, shift (100 MHz)             +520.4               +550.2               +525.8               +603.6
hold at FF and at SS                     +13.1 and +32.4      +13.2 and +32.1      +13.2 and +31.7      +12.8 and +32.0
core skew with SRAM pins, SS / FF        48.9 / 33.7          46.6 / 32.9          45.3 / 33.8          44.3 / 34.5
core skew without them, SS / FF          35.0 / 16.6          26.0 / 14.6          30.2 / 14.5          21.7 / 10.5
SRAM offsets from target, SS             -6.9 to +6.4         -2.3 to +6.6         -6.1 to +1.9         -8.0 to +4.8
SRAM offsets from target, FF             -4.0 to +3.5         -2.2 to +3.6         -2.9 to +4.1         -6.3 to +7.9
port registers from the mean, SS / FF    11.1 / 7.4           12.1 / 4.8           11.4 / 6.2           11.2 / 4.0
hold cells, all                          2,084                2,196                2,105                2,088
hold cells in front of scan inputs       896                  807                  998                  902
SRAM input bits on hold cells            243 of 1,154         533 of 1,154         289 of 1,154         286 of 1,154
placed cells                             54,056               54,872               53,634               54,464
standard-cell area, um2                  9,494                9,578.6              9,436                9,552.7
wire length, um                          440,821              448,791              434,729              433,710
power, sustained workload, 1.1 GHz       50.81 mW             50.90 mW             50.53 mW             52.21 mW
static IR drop, 1.1 GHz                  1.50%                1.34%                2.06%                2.04%
SLVT share                               11.3%                12.9%                9.9%                 13.1%
farthest cell from a spare cluster       22.90 / 30.19 um     22.93 / 30.92 um     22.85 / 31.46 um     22.84 / 31.32 um
(straight / Manhattan)
mutants caught                           28 of 30, 18 of 20   27 of 30, 18 of 20   28 of 30, 18 of 20   27 of 30, 18 of 20
timing models against flat block         within 13.5 ps       within 6.6 ps        within 9.3 ps        within 8.9 ps
=======================================  ===================  ===================  ===================  ===================

Setup at 1.1 GHz moves by less than 4 ps on either part. The SRAM input bits on hold cells of the 4.5:1 part
rose from 243 to 533, a cost of hold repair into the SRAMs that this release did not trace to its paths; every
SRAM lies within 6.6 ps of its target on that part, and the skew script passes.

What failed or went unchecked
-----------------------------

- A new mutant survives: number 16 of the draw sets the status crossing's request in the core's reset instead of
  clearing it. By reasoning only, the word that it delivers reaches a status copy that the ring holds cleared
  while the core is not ready, so no port can show it; no run or proof checks that. The mutant check passes (27
  of 30 and 18 of 20, against 28 and 18 in 3.1), and the row in ``signoff/pending`` lists it.
- The VP9 tables of the ROM and of the model come from two typings that agree, not from a copy of the standard's
  text, which is not at hand.
- The reset length that covers the abandoned mode transfer rests on the specification's derivation. The benches
  sweep phases and the own bench takes synchronizer changes one edge late, but no simulation models a
  synchronizer that resolves later than that.
- Case B of the mode crossing checks ``cmd_ready`` low until three ring periods after ``ring_rst_n`` rises, a
  bound that the testbench derives from the reset synchronizer and not one that the interface states.
- The tree stage's predicted offsets after a trim differ from the skew script's on the routed layout by up to
  6 ps, so the 5 ps window does not bound the final offsets; the skew script's 10 ps rule does.
