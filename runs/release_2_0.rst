Release 2.0
===========

Release 2.0 of CORTES-MC is commit ``181d496``: one layout signed off at 1.1 GHz (``cortes_mc``) and at 1.2 GHz
(``cortes_mc_1g2``) in release 1.2's outline, pins and abstract. Later commits change only documents.

What changed from release 1.2
-----------------------------

- Release 1.2's window framing check is part of ``rtl/`` and ``tb/``; the bench is release 1.2's, byte for
  byte, and its function checks pass on the folded RTL as on the patched copy (16 of 16 runs, coverage 99.9%
  and 99.8%, mutants 28 of 30 and 18 of 20).
- The functional constraints take the core period, its setup uncertainty and the bounds from ``CORE_GRADE``.
  The flow builds at 1.2 GHz. Sign-off has a configuration per grade, sharing ``cortes_mc_layout.toml``.
- The layout comes from the full flow on that RTL, not from an ECO. The RTL, floorplan and clock tree are
  unchanged; the speed grade needed no change beyond the constraints (record *Speed grade at 1.2 GHz*).
- The views hold the integrator's func SDC of each grade, and the model check runs at both grades.
- Release 1.2's functional ECO scripts are gone from this branch; release 1.2 builds from ``da88030``.

The release run
---------------

``make signoff`` from a clean checkout of ``181d496``, with the specification's lock beside it, rebuilt the
layout to GDS with its ECO stage, the views and their checks, ran both whole sign-off runs and the own checks
in 76.1 minutes:

::

  VIEWS CHECK PASS func_1g1: 3 models, 0 faults
  VIEWS CHECK PASS func_1g2: 3 models, 0 faults
  VIEWS CHECK PASS shift: 3 models, 0 faults
  ABSTRACT CHECK PASS
  PASS  lock         3 of 3 items passed, 0 s
  PASS  goals        11 of 11 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS cortes_mc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cortes_mc_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS clock skew (limits: skew 80 ps, port registers 40.0 ps from the mean)
  PASS clock skew (limits: skew 73 ps, port registers 40.0 ps from the mean)
  SCAN PASS 9 chains, 3210 shift cycles at 10.0 ns
  XPROP PASS control outputs known in 1221 core and 220 ring cycles, from edge 3 of each reset
  SLVT cells 5437 of 54048 placed standard cells: 10.1% (limit 32%) PASS
  signoff: 12 passed, 0 failed

The final DEF is byte for byte that of attempt 0 (``862e45f``) and of the record runs, and the abstract LEF
has release 1.2's digest. The figures of both grades (setup at SS +94.6 and +21.2 ps, hold at FF +3.2 ps,
51.6 and 56.4 mW) are the README's. CI from a fresh clone of ``3795cad`` passed in 10.6 minutes.

A clean checkout of release 1.2, 1.1 or 1.0 fails today's lock check, only on the locked files that changed
since: the bench, the limits with the width and height goals (for 1.0 also the area goal), and the 1.2 GHz
limits, which they lack.
