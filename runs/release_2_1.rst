Release 2.1
===========

Release 2.1 of CORTES-MC is commit ``211bc59``: release 2.0's RTL, bench, outline, pins and abstract, with 778
spare cells for metal-only changes and the scan chains stitched by clock gate, one layout signed off at 1.1 GHz
(``cortes_mc``) and at 1.2 GHz (``cortes_mc_1g2``). Later commits change CI and documents only.

The release run
---------------

``make signoff`` from a clean checkout of ``211bc59``, with the specification's lock beside it, rebuilt the
layout to GDS with the spares and the new chain order, the views with the spare listing and their checks, ran
both whole sign-off runs with ``--record`` and the own checks, in 105 minutes:

::

  VIEWS CHECK PASS func_1g1: 3 models, 0 faults
  VIEWS CHECK PASS func_1g2: 3 models, 0 faults
  VIEWS CHECK PASS shift: 3 models, 0 faults
  ABSTRACT CHECK PASS
  ABSTRACT RELEASE PASS: build/cortes_mc/views/cortes_mc.lef has the digest in runs/release_1_2_abstract.sha256
  SIGNOFF PASS cortes_mc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cortes_mc_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS clock skew (limits: skew 80 ps, port registers 40.0 ps from the mean)
  PASS clock skew (limits: skew 73 ps, port registers 40.0 ps from the mean)
  SCAN PASS 9 chains, 3228 shift cycles at 10.0 ns
  XPROP PASS control outputs known in 1221 core and 220 ring cycles, from edge 3 of each reset
  SLVT cells 5811 of 53624 placed standard cells: 10.8% (limit 32%) PASS
  signoff: 13 passed, 0 failed

The lock, goals and every other check passed in both sign-off runs; the record check is not applicable in a
run that writes the record, and ``runs/signoff.csv`` is that run's record of both configurations. The final DEF
(sha256 ``f4f6177c8d936bd9``) is byte for byte that of the working build of ``b943c2d`` from which the
figures of ``runs/spares.rst`` and the README come, and the 1.2 GHz figures equal those of the first run on it
(setup at SS +26.2 ps, hold at FF +3.8 ps, 56.3 mW). The floorplan check of the final layout passed with the
spare rules, and the scan hold report gave 302 hold cells in front of scan inputs.

CI was not run on a fresh clone of this commit before it landed.
