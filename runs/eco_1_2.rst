Functional ECO, release 1.2
===========================

Release 1.2 adds the window framing check and WINDOW_ERROR_COUNT (*CORTES-MC interface*, sections Reference
windows and Registers) to release 1.1's routed layout as an ECO. Every cell of release 1.1 keeps its master,
place and orientation unless the change lists it, the pins and the abstract stay those of 1.1, and the block is
signed off again. This record gives the change, how it was made, the runs that decided something and the
figures before and after.

Sources
-------

The frozen RTL and bench in ``rtl/`` and ``tb/`` are release 1.1's, so that the flat flow keeps rebuilding its
layout. The change is ``eco/rtl.patch`` and ``eco/tb.patch``, which ``make eco-source`` applies to a copy in
``build/cortes_mc_eco/src``. The RTL patch adds ``cmc_window_check`` to the window buffer, WINDOW_ERROR_COUNT
to the core registers, 16 bits at the top of the status word and a ring copy read at 0x06. No register of 1.1
changes its name, and only the ring node's answer word changes its function. ``signoff/cortes_mc_eco.toml``
is release 1.2's sign-off configuration: the same locked limits, release 1.1's power and cell goals, and a
``[frozen]`` table against 1.1's final DEF.

The specification change was reviewed first by a reviewer who read only the requirements and the changed
specification. The seven findings (four medium, three low) were fixed in the specification before the RTL
and are in *CORTES-MC design review* with the test that covers each.

Bench
-----

The model gives each window a verdict by the rule of *CORTES-MC interface*, section Reference windows, and the
bench counts the verdicts of the windows whose ``ref_tlast`` is taken, so every counter check of every run also
reads 0x06. New parts, each checked on the ring:

=============================  ===============================================================================
Run, part                      Cases
=============================  ===============================================================================
directed, ``window_framing``   a 69-beat window sent with 68, 70, 66 (one row short), 1, 133, 197, 255, 256,
                               257, 325 and 581 beats, each followed by an exact window; L0, L1 and both
                               malformed; 24x24 bi-predicted blocks; exact and wrong windows across MODE
                               changes (10 to 8 bits, 8 to 10, H.264 chroma to VP9 chroma); luma and chroma of
                               every standard at both depths; one malformed window in random traffic with its
                               neighbours bit-exact
ring, ``window_wrap``          65,534 one-beat windows, then FFFE, FFFF, 0000 and 0001
core_reset, ``window_count``   resets at five cut points, reads during the reset and in the first ring cycle
                               after it, then exactly one count for one malformed window
ring_reset, ``window_count``   the kept count through ring resets of 8, 11 and 14 cycles, a frame in the first
                               cycle after the release lost
directed, ``offset_switch``    weighted blocks back to back with offsets of +127 and -128 (survivor 106)
=============================  ===============================================================================

The parts were seen to fail on the release RTL (0 at 0x06), and on copies of the changed RTL that count only
short windows, wrap the beat count at 256, stop the counter at FFFF, take the geometry from the current MODE,
step the position after every window, use the luma taps for chroma, or keep the count through a core reset.
All twelve runs take 8.6 s together in Verilator, and the workload's FIGURE lines and its 52 case lines are the
same as those of release 1.1's bench on release 1.1's RTL. Sign-off's function checks on the patched sources:
bench 16 of 16, coverage 99.9% of lines and 99.8% of branches, mutants 28 of 30 and 18 of 20.

Base
----

``make eco-base`` rebuilds release 1.1's layout from the committed files and compares the SHA-256 of its
final DEF with ``eco/release_1_1.txt``, which ``scripts/base_digest.sh`` wrote from the release's record run.
The rebuilt DEF matched (``c59eb179...``). A copy with one placement coordinate changed failed the check.

Netlist change
--------------

``scripts/eco_netlist.py`` compares release 1.1's routed netlist with a synthesis of the patched RTL. It
finds the new registers (78) and the registers whose next state changes (the 16 bits of
``u_ring_node.answer``), and copies their fan-in cones from the new synthesis, cut at every net that 1.1
already computes. Candidate nets come from 16,384 random patterns applied to both netlists, and every one of the
651 matches was then proved over its whole support. Each answer bit takes the read of 0x06 at one net of its
own cone (one or two gates a bit), and the 20 gates of the old read path that lose their loads are removed.
``make eco-equivalence`` proves the ECO netlist equal to the patched RTL with the project's equivalence job:
EQUIVALENT, 24 s. On the first version of the change, a copy with two inputs of one answer-path gate swapped
gave NOT-EQUIVALENT (211 s).

New flops whose enable matches registers of 1.1 join those registers' clock gates, spread over every gate of
that enable (the 16 new status bits go two or three to each of the seven gates of the status word). The core
counter and 17 latched geometry bits have enables of their own and sit on ungated leaves behind hold
multiplexers, which leaves the clock tree as it was. A net of release 1.1 that gains four or more new loads
feeds them through a buffer of their own (11 nets).

=========================  =====  =======
Kind                       Added  Removed
=========================  =====  =======
scan flops (SDFH)          78
inverters                  73     2
AO22 (33 hold muxes)       33
AND2, AND3                 32
NOR2, NAND2                31
OR2 to OR5                 23
OA211, OA332, OA331, OA33  41     10
XOR2, XNOR2                14
full adders                7
other AO and OA cells      42     8
buffers                    11
total                      385    20
=========================  =====  =======

By unit the change adds 200 cells to the window buffer, 77 to the core registers, 33 to the ring node, 32 to the
ring registers, 32 to the status handshake and 11 isolation buffers. ``runs/eco_1_2_cells.txt`` lists every
cell with its master, unit and reason, and a line for each new or changed register.

Layout stages
-------------

=============  ===============================================================================  ======
Stage          Work                                                                             Time
=============  ===============================================================================  ======
eco_insert     cells and nets in, placed at the mean of their connections and legalised with   8 s
               every other cell locked (mean move 2.7 um, largest 21.6 um); fillers in the way
               out; clock pins on the nearest leaf of their branch; stitched into the nearest
               chain of their domain, chain report rewritten
eco_route      the 592 touched nets routed with every other net's wires held as special         110 s
               wires; cells that a held wire shuts in placed again; local refill
eco_close      closing repair while something fails, with every cell of 1.1 and every net      80 s
               that only they reach dont_touch; final views
=============  ===============================================================================  ======

After the insertion the new logic missed setup by 819 ps (the 16-bit increment of the counter, as synthesized,
is a ripple of 18 gates, unsized) and 64 of its nets broke the slew limit. Two repair rounds sized 58 of the
change's cells and added 14 buffers (``runs/eco_1_2_closing.txt``). Times are at 8 threads. The stages gave the same final DEF at 4 and 8
threads.

Layout comparison
-----------------

``make eco-compare`` (``scripts/compare_layouts.py``) compares release 1.1's and 1.2's final DEFs and fails
on any change that neither the change file nor the closing repair's list names. ``runs/eco_1_2_compare.txt`` is
its report:

====================================  ==============================================
Item                                  1.1 to 1.2
====================================  ==============================================
die, rows, tracks, pins, supply nets  unchanged
cells of 1.1 moved or resized         0
cells removed                         20, all in the change file
cells added                           399 (385 from the change, 14 by the repair)
nets rerouted                         626, each with a changed or reconnected pin
nets rerouted without a reason        0
wire length                           414,697.8 um to 426,662.4 um (+2.9%)
====================================  ==============================================

It was seen to fail three times: on a copy with one cell moved by one site, on a copy with one wire and one
filler changed, and on attempt 2's layout below, in which the repair had sized an inverter of 1.1 that the
legaliser then moved a row. The sign-off ``frozen`` check agrees: with the 98 names of the ``[frozen]`` list it
passes, and it reports 399 cells added, 20 removed, 0 resized, 0 moved and 626 nets rerouted.

The scan shift simulation passes on 1.2's final netlist with the rewritten chain report and fails on 7 of the
9 chains with 1.1's report. The core chains now hold 1,565 to 1,598 flops (1,564 or 1,565 in 1.1) and the ring
chain 154 (138).

Attempts
--------

========  ===========  ==================================================================================
Attempt   Commit       Result
========  ===========  ==================================================================================
1         ``73e834d``  sign-off FAIL on three checks. ``frozen``: no ``except`` list yet. ``clocks``: 80.6 ps
                       clock slew at TT against 60 at ``u_status_crossing.held_data[56]``, because all 16
                       new status flops had joined one gate of 7. ``record``: figures of 1.1.
2         ``e2661c3``  new flops spread over every gate of their enable, hold repaired below its 2 ps margin,
                       flops of 1.1 left unsized. Sign-off stopped after ``frozen`` failed (inverter
                       ``_077885_`` sized up and legalised one row lower) and ``electrical`` read 328.7 ps of
                       slew against 320 on six pins that the router's timer had passed.
3         ``c82aec1``   no cell of 1.1 sized, 10% slew margin on the change's nets, isolation buffers: see
                       the figures below
========  ===========  ==================================================================================

Attempt 3 without the isolation buffers missed setup by 52.8 ps: ``u_cmd_intake.win_index`` had gained 11
loads and could no longer be sized, and the repair found no buffering on its path.

Figures
-------

Release 1.1 is the record run of ``83218fe``, release 1.2 the whole sign-off run of ``c82aec1`` with
``--record`` (SIGNOFF PASS, 29 passed, ``[frozen]`` among them), with ``make eco-clock-skew``,
``make eco-check-views``, ``make eco-abstract``, the scan shift and reset simulations and the SLVT script on
the same layout.

==========================================  =====================  =====================
Figure                                      1.1, ``83218fe``       1.2, ``c82aec1``
==========================================  =====================  =====================
setup at SS, func (shift)                   +17.5 ps (+704.4)      +4.7 ps (+673.8)
hold at FF, func and shift                  +8.8 ps                +4.3 ps
hold at SS, func and shift                  +25.4 ps               +21.7 ps
core-domain skew, SRAM pins too, SS / FF    44.7 / 26.4 ps         44.7 / 26.4 ps
port registers from the mean, SS / FF       7.8 / 10.3 ps          7.3 / 9.9 ps
clock slew at TT, worst pin                 (under 60 ps)          53.9 ps
placed cells                                52,439                 52,818
cell area                                   9,268.8 um2            9,327.2 um2
utilization of the frozen core              55.2%                  55.4%
power, sustained workload                   50.18 mW               50.27 mW
static IR drop per rail                     1.40%                  1.40%
SLVT share                                  9.0%                   9.0%
wire length                                 414,698 um             426,662 um
router violations, DRC markers              0 and 0                0 and 0
bench, 16x16 and 4x8/8x4 bi luma            247.00 / 68.83         247.00 / 68.83
coverage, lines and branches                99.9%, 99.7%           99.9%, 99.8%
mutants caught                              28 of 30, 18 of 20     28 of 30, 18 of 20
timing models against the flat block        within 7.7 ps          within 7.8 ps
abstract LEF                                1.0's                  1.1's, byte for byte
==========================================  =====================  =====================

Setup at SS is 12.8 ps lower than in 1.1. Sign-off's worst path is the check's own expected-index path,
from ``u_window_check.last_width[1]`` through eight of the change's gates to ``expected_last[3]``; the router's
timer read +7.1 ps for the layout. The next is the counter's increment (+13.9 ps), and then release 1.1's own
V lane path (+17.5 ps, as in 1.1).
Hold at FF is 4.5 ps lower on the scan inputs of new flops, which the closing repair keeps above its 2 ps
margin in its own timer.

Full flow on the patched RTL
----------------------------

The next full-layout release will start from the patched RTL, so the flat flow was run on it once from
synthesis to GDS (``make gds BUILD=build/cortes_mc_next RTL_DIR=build/cortes_mc_eco/src/rtl``, 4 threads,
2.6 minutes, at ``52c6e63``). It fits the frozen outline at 50.91% starting utilization and ends with 54,085
cells, setup +30.8 ps and hold +9.7 ps in the router's timer, and no router violation. Continuous integration
runs the same flow through placement on every landing. Synthesis of the patched RTL gives 48,953 cells against
1.1's 47,543, although the check module synthesized alone takes 164, so most of the difference is synthesis
mapping unchanged logic another way; the ECO adds 385.

Metal-only version
------------------

The layout holds no spare cells, so the change took base layers. A metal-only version would have needed these
spare cells already placed near the window buffer, the core registers, the status handshake and the ring
registers, with their inputs tied:

* 78 scan flops, 46 of them on ungated leaves of the core tree, 16 on the status word's gates and 16 on the
  ring status gates, each already in a chain, because a metal change cannot add clock or chain wiring to a
  flop that has none;
* 307 logic cells of the kinds in the table above (73 inverters, 33 AO22, 32 AND, 31 NOR and NAND, 23 OR,
  41 OA21x and OA33x, 14 XOR and XNOR, 7 full adders, 42 other AO, OA and OAI cells, 11 buffers), or about 700
  NAND2 and NOR2 spares if the logic were mapped to those two kinds alone;
* 14 buffers for the closing repair, and sizes fixed at placement, since a metal-only change cannot size a
  cell: the repair sized 58 of the change's cells here.

Not done
--------

* The bench checks that the ring copy shows the kept count within about 46 ring cycles after a ring reset, not
  within the specification's 24, and no test can see the copy read its reset value, because the node answers
  no frame before the copy arrives (``signoff/pending``).
* The four mutant survivors of 1.1 remain (1, 36, 105 and 106 in this draw). The directed part
  ``offset_switch`` is the better test for 106: it fails on a weighting that switches the offset at the pass
  start and passes with the mutant. For 1, 36 and 105 no test that the specification justifies was found
  (``signoff/pending``).
* The 1.1 ``ring_reset`` rounds still accept an answer to a frame sent in the first cycle after the release,
  which the specification says is lost. The new ``window_count`` part requires it to be lost.
