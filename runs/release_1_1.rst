Release 1.1
===========

Release 1.1 of CORTES-MC is commit ``babdfbe``. It recovers power and area at release 1.0's clock, outline,
pins and lane count (record *Power and area recovery*). Later commits change only documents.

What changed from release 1.0
-----------------------------

- Synthesis gates the clock of every group of four or more register bits that share an enable, in place of a
  hold multiplexer for each bit, except the flops behind ``cmd_ready``, ``ref_tready`` and ``pred_tvalid``.
- Each SRAM wrapper gates its macro's clock with the registered chip enable. The clock tree stage sizes that
  gate to ICGx4, places it at the macro's clock pin and feeds it two levels above the leaves.
- The timing-driven placer leaves the netlist to the repair that follows, and hold repair may use the kit's
  delay cells.
- The floorplan places every signal pin at release 1.0's position from ``flow/pins.tcl``, and the floorplan
  check holds the frozen die, rows, sites and pins.
- The H side asserts the whole close rule, and the formal check of its close hold-off takes that assertion.
- The specification and its review table carry the changes (seven review findings, each with its check).

The release run
---------------

``make signoff`` from a clean checkout of ``babdfbe`` with the specification's lock beside it rebuilt every
level in 35.7 minutes:

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS cortes_mc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff: 8 passed, 0 failed

Its final DEF is byte for byte that of the record run of ``83218fe``, so every 1.1 figure of the README and
of the recovery record holds for the release. The hand-off views were rebuilt in the same run, the timing
models passed their check against the flat block, and the abstract LEF is byte for byte release 1.0's
(compared with a rebuild of ``552346a``). CI from a fresh clone of ``d3782a0`` passed in 6.5 minutes, and
``make formal`` printed FORMAL PASS on the release's RTL in 3.5 minutes.

==================================  ================  ================
Figure                              1.0, ``72c03dd``  1.1, ``babdfbe``
==================================  ================  ================
placed cells                        66,158            52,439
power on the sustained workload     72.6 mW           50.2 mW
setup at SS, func                   +29.0 ps          +17.5 ps
hold at FF, func and shift          +8.0 ps           +8.8 ps
core-domain skew, SS / FF           20.4 / 15.1 ps    44.7 / 26.4 ps
IR drop                             1.83%             1.40%
SLVT share                          5.9%              9.0%
bench, large / small blocks         247.00 / 68.83    247.00 / 68.83
==================================  ================  ================

Release 1.0 stays buildable from its commit: its RTL, constraints and scripts are those of ``552346a``, whose
``make signoff`` passed on this machine before the recovery began.
