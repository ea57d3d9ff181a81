First whole sign-off run
========================

The layout of commit ``1e3a254`` (``make route gds``, 4 minutes on 8 threads) was given to the whole sign-off
run (``signoff run signoff/cortes_mc.toml -j 8``, 19 minutes). Verdict::

  SIGNOFF FAIL cortes_mc (not signed off): 24 passed; failed: gatesim, structure, crossings, drc, record;
  not applicable: frozen, antenna, rebuilt, levels, faults

Main figures
------------

==============================  ===================  ===========================================
Figure                          Value                Limit
==============================  ===================  ===========================================
setup slack, func, SS           +22.6 ps             0 or more
setup slack, func, TT and FF    +188.9, +246.0 ps    0 or more
setup slack, shift, SS          +713.1 ps            0 or more
hold slack, func and shift, FF  +7.9 ps              0 or more
hold slack, func, SS and TT     +25.1, +15.1 ps      0 or more
clock skew                      17.7 ps              (80 ps, the specification's)
port register skew              9.6 ps               30 ps (ASAP7)
clock pin slew at TT            28.1 ps              60 ps
placed cells                    68,635               cells = 100,000 is the ceiling
cell area                       10,581 um2
utilization after routing       57.9%
die                             400.73 x 89.37 um    (35,814 um2)
router violations               0                    0
power, workload                 71.5 mW              (42.8 mW of it the SRAM macros)
static IR drop                  0.93% (6.5 mV)       3%
coverage                        100% lines, 99.8%    90%
                                branches
mutants                         27 of 30, 17 of 20   26 of 30, 14 of 20
==============================  ===================  ===========================================

Failures and what followed
--------------------------

- ``structure``: 48 constant outputs (bits 15 to 10 of every prediction lane, which are 0 by the
  specification since samples are at most 10 bits) and 16 unread inputs (the reserved command bits 95 to
  80). Both are now listed under ``[[allow]]`` with their reason; the check then passed.
- ``crossings``: 63 crossings had no entry. The two resets, the handshake requests and acknowledges, the
  awake levels and the two held words are now listed; the check then passed (8 of 8).
- ``gatesim``: 24 of 24 runs failed, each on the same line, from one random start in each netlist::

    ERROR at 88.800 ns, core cycle 98, ring cycle 17: ring frame not asked for: 1ae6 963d

  The bench recorded ring output words while the ring reset was still on its way to the output register,
  so power-up noise was taken for a frame. The design held ``ring_out_valid`` at 0 from the third ring edge
  of the reset, as the specification says. The bench now ignores ring output while ``ring_rst_n`` is low.
- ``drc``: 66 markers of M4.S.2 (M4 spacing, 40 nm) in columns at the edges of the window SRAMs, and one of
  V0.M1.AUX.3. 36,306 markers in 15 rules that stock blocks also break are not judged.
- ``record``: no ``runs/signoff.csv`` yet.

The static IR drop reads 0.93% because sign-off feeds the grid over every M7 strap, the block's supply
pins. The SoC grid's real via points onto those straps were not modelled as sources, so the figure is
optimistic. The SRAM views are typical only, so every figure that touches the SRAMs is an estimate.
