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
