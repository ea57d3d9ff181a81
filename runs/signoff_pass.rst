Sign-off pass
=============

The layout of commit ``7005f31`` (``make route gds``, 2.5 minutes on 8 threads, from the floorplan on,
since the floorplan script changed) went through the whole sign-off run with ``--record``
(``signoff run signoff/cortes_mc.toml -j 8 --record``, 17.5 minutes)::

  SIGNOFF PASS cortes_mc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote ``runs/signoff.csv``, which later runs' ``record`` check compares against.

What changed since the first whole run
--------------------------------------

- The GDS merge leaves the SRAM cells empty, as black boxes for the memories' own layouts. Drawn from the
  LEF abstract, each window SRAM put its own M4 supply rails 24 nm from its edge pins, where M4.S.2 asks for
  40 nm: 268 markers on two copies of the abstract with nothing else in the GDS, 606 over the whole die.
- Signals route on M2 to M7. A router jog on M1 across a cell pin widened the metal around the pin's V0,
  which V0.M1.AUX.3 forbids (two cases over the whole die, one in the sampled windows).
- The crossings and structure entries, the bench's handling of ring output during a ring reset, and the
  IR sources at two via points on each M7 strap (``runs/signoff_first.rst``).

Figures
-------

===============================  ==================  ===================  =========================
Figure                           First whole run     This run             Limit
===============================  ==================  ===================  =========================
setup slack, func, SS            +22.6 ps            +36.3 ps             0 or more
setup slack, func, TT / FF       +188.9 / +246.0 ps  +177.9 / +243.7 ps   0 or more
setup slack, shift, SS           +713.1 ps           +710.3 ps            0 or more
hold slack, func and shift, FF   +7.9 ps             +5.1 ps              0 or more
clock skew                       17.7 ps             14.2 ps              80 ps (specification)
port register skew               9.6 ps              6.4 ps               30 ps (ASAP7)
clock pin slew, TT               28.1 ps             32.9 ps              60 ps
DRC markers judged               67                  0                    0
router violations                0                   0                    0
static IR drop                   0.93% (straps)      1.85% (via points)   3%
placed cells                     68,635              68,383               ceiling 100,000
cell area                        10,581 um2          10,527 um2
power, workload                  71.5 mW             71.2 mW
===============================  ==================  ===================  =========================

The project's own checks on the same build all passed: the floorplan rules (``check_floorplan.py``, after
"flush" was given the tolerance of one M4 track, since macros now stand on that grid), the skew script
(17.3 ps of core skew with SRAM clock pins at SS, 11.5 ps at FF, port registers well inside 40 ps), the scan
shift through all nine chains, the four-state reset runs on the RTL and on the placed netlist, and the SLVT
share (7.1% of the routed cells).

Clean rebuild
-------------

``make signoff`` in a fresh clone of commit ``a2b108f`` rebuilt synthesis, the layout and the views, and
ran the whole sign-off and the project's checks in 22 minutes::

  SIGNOFF PASS cortes_mc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff: 7 passed, 0 failed

Still open
----------

- The lane count follows the requirement but not the plan's nearest-50,000 rule (``lanes_rule``).
- Six mutants survive in the two draws (27 of 30 and 17 of 20 caught, above the bars): bits of the H side's
  staging horizon, the H side's close hold-off, the weighting's pass offset select, and the reset and drop
  of the status handshake's request. No better test has been written for them yet.
- The planned clock trunk and spine are not built; the tree builder's own tree meets the skew targets.
- Every SRAM figure rests on typical-only views and is an estimate.
