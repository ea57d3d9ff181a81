First clock tree and routing
============================

These runs took the placed trial netlist through the clock tree, repair, routing, fill and the GDS merge,
and read sign-off's ``slack``, ``electrical`` and ``clocks`` checks on each result. Setup is at the slow
corner and hold at the fast one, in ps. Every stage ran on 8 threads; the tree took 22 s and routing 40 s.

==========================  ==========  =====  ======  ===========  ======================================
Run                         Setup WNS   TNS    Hold    Overflow,    Decided
                                                       DRC
==========================  ==========  =====  ======  ===========  ======================================
A, tree, scan_en free       -41.1       -4010  +6.5    not routed   scan_en setup is a false path in the
                                                                    flow's constraints (shift runs at 10 ns)
B, tree                     +15.8       0      +10.0   not routed   tree skew 16.9 ps, 1,870 hold cells
C, route                    +26.7 (GR)  0      +10.1   0, stopped   SRAM pins half a track off M4
D, tracks fixed             +15.2       0      +6.6    0, 0         124 ports unbuffered: buffer every port
E                           +12.4       0      +7.1    0, 0         clock slew 66 ps at TT on 44 pins
F                           +13.4       0      -3.0    0, 0         scan_in[8] hold on extracted wires
G                           +13.4       0      +9.6    0, 0         sign-off's three checks pass
J, scan_mode gates          +17.5       0      +7.2    0, 0         sign-off's three checks pass
==========================  ==========  =====  ======  ===========  ======================================

Causes and fixes
----------------

- The detailed router found no access point on any of the 2,249 SRAM pins (``DRT-0073``). The macros stood
  at y = 1.08 um, while their M4 pins lie 0.012 um past a multiple of 0.048 um from the macro's origin, as
  the M4 tracks do from the die's. Each macro now stands at a multiple of 0.048 um.
- Sign-off's clock slew check read 66 ps at the typical corner (limit 60) on 44 clock pins: one leaf net ran
  86 um up a channel and carried two SRAM clocks. The tree now bounds the sink clusters to 30 um, and each SRAM
  clock pin gets its own buffer beside the nearest ungated leaf buffer.
- ``scan_in[8]`` missed hold by 3 ps on the extracted wires, so the route stage repairs once more on them.
- The flow's constraints leave ``scan_en`` free for hold repair, so that shift paths are repaired too. Their
  setup against the 909 ps clock is not a real path (shift runs at 10 ns), so the flow copy carries a false path
  for setup from ``scan_en``; the sign-off constraints do not.

Sign-off's checks on run J (``--only slack,electrical,clocks``)::

  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  figures: period_ns=0.909 setup_slack_ns=0.022612 hold_slack_ns=0.007876

Clock skew 17.7 ps and port register skew 9.6 ps (sign-off), clock pin slew 28.1 ps. The project's skew
script read 26.4 ps of core skew with SRAM clock pins and 6.1 ps for the worst port register at the slow
corner, 19.8 and 7.6 ps at the fast one. Hold cells after the tree were 1,450 to 2,030, against the 1,150 the
plan counted.

Not built: the planned M6/M7 trunk and spine. The tree builder makes its own tree from the east clock port,
and the skew targets are met without them. Not run in these trials: DRC, LVS and the whole sign-off.
