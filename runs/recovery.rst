Power and area recovery
=======================

Release 1.0 (commit ``72c03dd``) signs off with 66,158 placed cells and 72.6 mW on the sustained workload.
Release 1.1 aims at 60,000 placed cells and 65.0 mW at the same clock, outline, pins and lane count, with
every target of 1.0 held. This record gives where the cells and the power of 1.0 go, the causes we found
before changing anything, and each run that decided something.

Where the cells and the power go in release 1.0
-----------------------------------------------

The figures come from a rebuild of commit ``552346a``, whose RTL, constraints and scripts are those of
``72c03dd``: ``make signoff`` gave SIGNOFF PASS (29 passed, the lock among them) with all eight of the
project's own steps, and the same 66,158 placed cells and 72.63 mW as the release record. ``make census``
classifies the cells of the final database (``scripts/cell_census.tcl``) and splits the sign-off run's
``power/instances.tsv`` by kind and unit (``scripts/power_census.py``). A cell is resized when its name is in
the synthesized netlist with another master; logic cells without a unit in their name take the unit of the
first named cell that they drive.

Cells by kind:

========================================  ======  ========
Kind                                      Cells   um2
========================================  ======  ========
registers (scan flops)                    12,660  4,626.5
clock gates (in the RTL)                  8       4.8
clock-tree buffers                        464     114.5
hold buffers                              2,036   167.0
port buffers                              347     28.3
setup and slew repair buffers             4,474   326.0
other repair cells                        512     59.8
resized synthesized logic                 11,336  1,252.2
synthesized logic, as built               34,301  3,644.1
tie cells                                 20      0.9
placed cells                              66,158  10,224.0
========================================  ======  ========

Cells by unit (registers, clock cells, hold buffers, repair cells, all synthesized logic, total):

=======================  ======  =====  =====  ======  ======  ======
Unit                     Regs    Clock  Hold   Repair  Logic   Total
=======================  ======  =====  =====  ======  ======  ======
H side                   5,497   175    139    1,590   18,352  25,753
V side                   3,308   130    285    1,490   14,529  19,745
Weighting                629     25     189    241     4,168   5,272
Transpose buffer         532     29     573    535     2,940   4,609
Window buffer            721     48     772    410     1,527   3,608
Output packer            885     28     28     215     2,000   3,157
Scheduler                433     14     4      152     696     1,299
Command intake           264     9      1      169     548     1,060
Ring, crossings, pipes   369     11     44     175     808     1,655
=======================  ======  =====  =====  ======  ======  ======

Of the hold buffers, 864 serve SRAM inputs, 685 scan inputs, 324 register data inputs and 163 other logic.
Synthesis gives 59,134 cells, of which 8,508 are AO32 cells that hold a register's value while its enable is
low: the kit has no flip-flop with an enable, so each enabled register bit gets a multiplexer of its own.

Power by group (sign-off figures at TT, mW):

==================  =====  ===================  =====
Group               mW     Kind                 mW
==================  =====  ===================  =====
total               72.63  internal             40.31
macros              42.82  switching            10.36
sequential          15.89  leakage              0.97
combinational       7.24
clock               6.67
==================  =====  ===================  =====

The macro group holds the 3 mW per SRAM that the specification counts (21.0 mW) and the SRAM views' own
21.8 mW. Of that, 20.7 mW is the internal power of the clock pins: each view charges 1.345 pJ on every clock
edge, whatever the chip enable. In the workload the chip enables are high in 22% of cycles for each
transpose bank, 23% for each window SRAM and 58% for the weighting SRAM. The seven SRAMs are the top seven
instances (3.10 to 3.19 mW each); the next is a clock-tree buffer at 0.034 mW.

The 12,660 registers draw 15.9 mW, 14.7 of it internal, which is mostly clock-pin power. The eight clock
gates of the RTL cover 8,976 of them:

==========================================  =====  ======  ======  ==========
Gate, or none                               Regs   mW      Open    Reg change
==========================================  =====  ======  ======  ==========
H side stripe staging                       3,578  4.01    87.5%   1.8%
H side lanes                                1,364  2.43    89.7%   21.8%
V side lanes                                1,229  1.74    71.7%   17.4%
V side first filter                         772    1.17    68.2%   24.2%
V side second filter                        528    0.70    60.5%   23.6%
weighting data                              378    0.45    66.5%   14.3%
output packer data                          871    0.35    30.7%   1.3%
V side hold registers                       256    0.05    7.1%    2.8%
no gate                                     3,684  5.01    100%    4.9%
==========================================  =====  ======  ======  ==========

"Open" is the share of cycles with the gate's enable high, "reg change" the mean share of cycles in which a
register behind it changes. The staging gate is open in almost every cycle of a pass, while each staging word
loads once in four rows. The 3,684 registers without a gate are clocked in every cycle and change in 5% of
them.

Causes, before any change
-------------------------

We examined the candidates below and wrote this list with its expected savings before the first change.
The expected figures come from scratch synthesis and layout runs of the 1.0 sources with one setting changed,
judged at the clock tree; they are not records of the repository.

1. **Enabled registers built as hold multiplexers and clocked in every cycle.** 7,847 register bits share
   an enable with at least three others, among them the stripe staging (loads once in four rows), the V side's
   window registers and the aligner rows. Fix: synthesis turns each such enable into a clock gate of the kit,
   with the test enable on ``scan_en``, except the registers behind ``cmd_ready``, ``ref_tready`` and
   ``pred_tvalid``, which the specification keeps on an ungated clock. Expected: about 10,800 fewer
   synthesized cells (59,134 to 48,304 in a scratch synthesis), 5 to 6 mW less sequential power, about
   1.5 mW more clock power.
2. **The timing-driven placer keeps its own repairs.** Its two repair passes left 4,374 buffers and inverters
   named ``rebuffer`` in 1.0, and the repair after placement then works from those. Fix: the placer weights
   nets by timing but leaves the netlist to the repair that follows. Expected: 500 to 1,000 fewer cells.
3. **Hold buffers in pairs, and SRAM clocks after their registers.** Hold repair may not use the kit's delay
   cells (the flow bars every ``xp`` cell for pin access), so it strings two or three buffers on a pin. The
   SRAM clock pins arrive 30 ps after the registers that drive their inputs at FF (a window SRAM read at
   202 ps against its address register at 173 ps), against a 50 ps hold. Clock gating alone doubles the hold
   buffers (3,467 in the scratch layout) because gated branches arrive later than their neighbours on a
   scan chain. Fix: hold repair may use the kit's delay cells, and each SRAM clock buffer is fed one level
   above the leaves. Expected: 1,000 to 1,500 fewer hold buffers than with gating alone.
4. **SRAM clocks toggle in idle cycles.** The views charge 20.7 mW of clock-pin power, while the chip enables
   are high in 22 to 58% of cycles. Fix: each SRAM wrapper gates its macro's clock with the registered chip
   enable through the project's clock-gate wrapper. This changes the memory wrappers, so it is reviewed first
   (``doc/design_review.rst``). Expected: about 15 mW less macro power, an estimate on the typical-only views.

Examined and not taken up now, because the four causes above are expected to reach both targets together
(about 53,000 cells and 52 mW): the aligner's, chunk assembler's and staging read's wide multiplexers (part
of the 18,352 logic cells of the H side, not split further); synthesis settings by critical path; the
clock-tree buffer count (464 buffers, 6.6 mW), which follows the register count and placement.

Scratch trials
--------------

We judged the causes in scratch copies of the sources at 4 threads, one change added at a time, and took
each run to the final database; none of these is a commit of the repository. Setup and hold in this table
are the ECO stage's own figures (SS and FF, functional mode), skew is ``make clock-skew`` on the routed
layout, and power is ``signoff run --only power`` where the column gives it.

==========================  =======  ========  ========  ========  ========
Figure                      1.0      B         C         D         E
==========================  =======  ========  ========  ========  ========
placed cells                66,158   54,585    53,102    54,117    52,648
clock gates                 8        1,212     1,212     1,222     1,222
clock-tree buffers          464      669       669       655       655
hold buffers                2,036    3,467     2,009     3,896     2,335
repair buffers and cells    4,986    1,949     1,993     1,872     1,997
setup at SS, ps             +29.0    +12.3     +26.9     +17.4     +29.6
hold at FF, ps              +8.0     +10.1     +9.3      +9.9      +9.4
skew at SS / FF, ps         20 / 15  40 / 25   59 / 31   128 / 58  38 / 30
SRAM clocks at SS, ps       267-277  299-330   263-281   414-427   297-309
power, mW                   72.63    67.23     -         -         51.62
==========================  =======  ========  ========  ========  ========

- **B**: causes 1 and 2, synthesis clock gates and a placer that leaves the netlist alone. The cells fell by
  11,600, the registers' power from 15.9 to 9.8 mW, and the clock's rose from 6.7 to 8.0 mW, as expected.
  The hold buffers rose from 2,036 to 3,467: the SRAM clocks arrived at 299 to 330 ps against a register
  mean of 302 ps, and flops behind inferred gates sit on later branches than their neighbours on a scan
  chain (1,138 buffers on scan inputs, 1,143 on SRAM inputs).
- **C**: B with cause 3, hold repair with the delay cells and each SRAM clock buffer fed one level above the
  leaves. The SRAMs were clocked at 263 to 281 ps, ahead of the registers, the SRAM-input hold buffers fell
  to 351 and all hold buffers to 2,009.
- **D**: C with cause 4, the SRAM wrappers' clock gates, left as ICGx1 where the placer put them. Failed:
  the gate drove the macro pin over a long wire (25 fF, 309 ps slew at SS, 150 ps through the gate), the
  SRAMs were clocked 120 ps after the registers, the skew at SS was 127.8 ps against 80, and the hold
  buffers rose to 3,896 (2,070 on SRAM inputs). The review of the change had raised the sign of this lead as
  a medium finding (``doc/design_review.rst``, recovery case 2).
- **E**: D with each SRAM gate sized to ICGx4, placed at the macro's clock pin and fed two levels above the
  leaves, so that the gate's delay takes the place of a buffer level. The SRAMs were clocked at 297 to
  309 ps, with the registers, the skew was 37.6 ps at SS and 29.8 ps at FF, and power fell to 51.62 mW,
  27.8 mW of it in the macros (42.8 in 1.0). This is the design of attempt 1.

Two figures did not go as expected. Cause 2 saved fewer cells than the repair buffers it removed: against a
run with cause 1 alone (trial A, taken to the clock tree only), the cells at the clock tree fell by 484
(53,993 to 53,509), as the placer's buffers fell by 1,149 while the hold buffers rose by 404 and other
repair cells by 154. And the scan-input hold buffers stayed at about 1,300 after cause 3, since they come
from the skew between gated and ungated neighbours on a chain, which neither fix touches. A chain order by
clock branch could remove most of them; it was not tried, because the cell target was met without it.

Attempt 1, commit ``d68a49f``
-----------------------------

The four causes landed as one design (trial E): the specification change and its review, synthesis clock
gating, the flow changes and the SRAM wrappers' gates. ``make signoff`` on this commit gave SIGNOFF FAIL
with 28 checks passed and one failed, ``record``, because the figures had moved from the 1.0 record, as
expected before ``--record``. The goals passed: power 51.62 mW, 52,648 placed cells.

The run failed a target of 1.0 that sign-off does not check: the pins. The hand-off abstract of this layout
differed from release 1.0's in 363 of 426 signal pins, because the floorplan left the pin placer to follow
the netlist within each edge. Commit ``83218fe`` places every signal pin from a table written from release
1.0's final layout (``scripts/freeze_pins.py``, ``flow/pins.tcl``), and the floorplan check now compares
every pin with that table. On attempt 1's floorplan it reported ``FAIL 426 signal pins at their frozen
places, moved: cmd_data[0] ...``, and it passes on release 1.0's. The own checks of this ``make signoff``
ran after the pin change had landed in the same working tree, so make rebuilt the layout for them; they are
counted for attempt 2 and not for attempt 1.

Attempt 2, commit ``83218fe``
-----------------------------

``signoff run signoff/cortes_mc.toml --record -j 8`` on the layout of ``83218fe`` gave **SIGNOFF PASS**
(28 passed, the lock among them, the record written to ``runs/signoff.csv``), and the project's own checks
(views, view models, floorplan, skew, scan shift, reset unknowns, SLVT) all passed on the same build. The
abstract LEF is byte for byte that of release 1.0 (``diff`` against a rebuild of ``552346a`` is empty), and
the timing models agree with the flat block within 7.7 ps at every port.

==================================  ==============  ==============
Figure                              1.0, 552346a    1.1, 83218fe
==================================  ==============  ==============
placed cells                        66,158          52,439
  registers                         12,660          12,660
  clock gates                       8               1,222
  clock-tree buffers                464             401
  hold buffers                      2,036           2,539
  port buffers                      347             359
  setup and slew repair cells       4,986           1,698
  synthesized logic, resized        11,336          10,036
  synthesized logic, as built       34,301          23,493
synthesized cells                   59,127          47,543
cell area, um2                      10,224          9,269
utilization at the end              58.0%           55.2%
starting utilization                53.0%           50.5%
power, mW                           72.63           50.18
  macros                            42.82           27.79
  sequential                        15.89           9.69
  clock                             6.67            6.65
  combinational                     7.24            6.05
  internal / switching / leakage    40.31 / 10.36   19.07 / 9.13
                                    / 0.97          / 0.98
setup at SS, func / shift, ps       +29.0 / +677.5  +17.5 / +704.4
hold at SS, func and shift, ps      +23.6           +25.4
setup at FF, func, ps               +242.2          +258.9
hold at FF, func and shift, ps      +8.0            +8.8
skew at SS / FF, ps                 20.4 / 15.1     44.7 / 26.4
port registers from the mean, ps    10.5 / 8.5      7.8 / 10.3
IR drop                             1.79%           1.40%
SLVT share                          5.9%            9.0%
wire length, um                     469,194         414,698
bench, large / small blocks         247.00 / 68.83  247.00 / 68.83
==================================  ==============  ==============

The 1.0 column is sign-off's report of the rebuild of ``552346a`` (which gave the release's figures), the
1.1 column that of attempt 2; skew and port registers come from ``make clock-skew``, the cell kinds and the
split of power from ``make census``.

Setup at SS fell from +29.0 to +17.5 ps. The worst paths are still the lanes' arithmetic (the V side's
window register into its second filter's sum, then a V and an H lane's product into its sum), and no gated
enable is among the worst paths that the review feared. The skew roughly doubled, as gated
branches and the SRAM taps spread the arrivals, and stays well inside 80 ps. With the pins frozen the tree
came out with 401 buffers and the SRAMs were clocked at 260 to 283 ps at SS, ahead of the registers, so the
SRAM-input hold buffers fell from 864 in 1.0 to 672. The hold buffers as a whole rose by about 500, all on
scan inputs (685 to 1,310), for the reason given under the scratch trials.

The macros' power fell by 15.0 mW and the registers' by 6.2 mW. The SRAMs now draw 0.79 to 0.84 mW each
(the weighting SRAM 1.85 mW) on top of the 3 mW each that the specification counts. Both figures rest on
the typical-only SRAM views and are estimates.

Release
-------

Both recovery targets were met at the second attempt, and every target of 1.0 held. ``make signoff`` from a
clean checkout of ``babdfbe`` gave SIGNOFF PASS with the lock and the record check among the 29 passed, and
all eight own steps passed; its final DEF is the same as attempt 2's (``runs/release_1_1.rst``).
