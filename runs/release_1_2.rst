Release 1.2
===========

Release 1.2 of CORTES-MC is commit ``da88030``. It adds the window framing check and WINDOW_ERROR_COUNT to
release 1.1 as an ECO on 1.1's routed layout (record *Functional ECO, release 1.2*). Later commits change only
documents.

What changed from release 1.1
-----------------------------

- The specification defines a malformed reference window and the read-only register WINDOW_ERROR_COUNT at
  ring address 0x06, and bounds the first status copy after a ring reset. A fresh review found seven faults,
  which were fixed before the RTL.
- ``eco/rtl.patch`` adds ``cmc_window_check`` to the window buffer, the count to the core registers, 16 bits to
  the status word and the ring copy with its read. ``eco/tb.patch`` adds the model's window rule and the new
  test parts. ``rtl/`` and ``tb/`` stay release 1.1's.
- The layout is 1.1's with 385 cells of the netlist change and 14 repair buffers added and 20 gates of the old
  read path removed. No cell of 1.1 moved or changed its master, and only nets with a changed pin were routed.
- ``make signoff`` rebuilds release 1.1's layout, checks its DEF digest, and then builds and signs off the
  ECO, whose sign-off configuration is ``signoff/cortes_mc_eco.toml``.

The release run
---------------

``make signoff`` from a clean checkout of ``da88030`` with the specification's lock beside it rebuilt release
1.1's layout, the ECO, the views and the sign-off run in 56.5 minutes:

::

  base: the rebuilt layout is release 1.1's
  COMPARE PASS
  abstract: release 1.2's LEF is release 1.1's
  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 214 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS cortes_mc: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff: 14 passed, 0 failed

The rebuilt base had the SHA-256 of release 1.1's final DEF, and the ECO's final DEF is byte for byte that of
the record run of ``c82aec1``, so every 1.2 figure of the README and of the ECO record holds for the release.
The fourteen own steps are the base check, the ECO netlist's proof, the ECO layout and GDS, the layout
comparison, the views of both releases, the timing models against the flat block and the abstract in a small
top, the abstract against release 1.1's, the sign-off run, and the floorplan, clock skew, scan shift, reset and
SLVT checks on the final layout. CI from a fresh clone of ``5cb319b`` passed in 9.7 minutes.

The first release run, from ``3cafddd``, rebuilt release 1.1's layout to its digest and then stopped: the base
check could not write its mark into the ECO's build folder, which a clean checkout does not have yet. The fix
is in ``da88030``.

Release 1.1 stays buildable: ``make signoff`` from a clean checkout of ``babdfbe`` signs off release 1.1, and
on this branch the same RTL and scripts rebuild its layout as the ECO's base in every release 1.2 run.
