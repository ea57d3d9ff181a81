Clock structure
===============

The specification first planned ``core_clk`` on a buffered M6 and M7 trunk from its east pin to a root
buffer in the middle of the die, a spine along the block and early taps for the port registers. The flow
built the tree builder's own tree from the port instead. We built the planned structure in the clock tree
stage, took it through routing and the ECO stage, and compared it with the tree builder's tree on the same
placed database (``placed.odb`` of the current layout) and the same routing flow. Both ran on 4 threads.

What was built
--------------

With ``FLOW_CLOCK_TRUNK=1`` the clock tree stage of commit ``bea2fbd`` builds, all by query from the port, the die and the
sinks:

- three trunk buffers (BUFx12f, stages of at most 100 um) from the east pin at (400.7, 23.8) to the root
  buffer at the middle of the die, then two spine buffers at a quarter and three quarters of the die width,
  and four quarter taps under them
- early taps from the spine for each port register group (82 ``cmd_``, 191 ``ref_`` and 11 ``pred_``
  registers; the other 89 ``pred_`` registers sit behind the packer's clock gate) and for the seven clock
  gates
- trunk and spine nets with a rule of double width and spacing on M6 and M7, and a routing layer setting
  of M6 to M7; the routed trunk and spine nets lie on M6 and M7, apart from the vias down to the pins
- local trees that the tree builder grows from the 14 tap and gate nets (``-clk_nets``)

The tree builder balances each of these trees alone. The first try, without balancing, gave 194 ps of skew
at SS and 6,663 hold buffers, and the skew script failed on it. The stage therefore measures the mean
slow-corner arrival of each tree and puts delay buffers ahead of the early ones, trimming the last one by
its size. That took 15 delay buffers::

  tree at clock_tap_cmd: 273.9 ps, 351.8 ps after balancing to 362.8 ps
  tree at clock_tap_3: 313.4 ps, 362.9 ps after balancing to 362.8 ps
  tree at u_hside.u_stage_icg.u_cell: 362.8 ps, 358.7 ps after balancing to 362.8 ps

A clock gate whose tree comes out a few ps early keeps that offset, because a delay buffer adds at
least 16 ps and a larger gate is only faster. A second balancing pass, tried once (``build/clock/layout``),
gave 25.7 ps of routed skew at SS against 21.2, so it was dropped.

Results
-------

"Tree builder" is the default stage (``build/clock/default``, the same ``cts.def`` as the current layout),
"planned" is ``FLOW_CLOCK_TRUNK=1`` (``build/clock/planned``). "Tree" rows come from the skew script on
``cts.odb`` with placement estimates, "routed" rows from the skew script on ``final.odb`` with
``final.spef``. The sign-off rows are
``signoff run build/clock/cortes_mc_{base,planned}.toml --only clocks,slack -j 4`` (copies of the
configuration that point at those layouts; PASS on both, 11.5 and 13 minutes). Offsets are the mean and the
worst register of each group from the core mean arrival, in ps.

===============================  =========================  =========================
Figure                           Tree builder               Planned trunk
===============================  =========================  =========================
insertion, tree, SS / FF         310.2 / 197.5              387.3 / 247.7
skew, tree, SS / FF              19.4 / 18.7                23.7 / 23.1
insertion, routed, SS            265.4 (258.7 to 275.9)     334.6 (324.4 to 345.6)
insertion, routed, FF            163.2 (158.4 to 169.9)     205.8 (199.5 to 211.0)
skew with SRAMs, routed, SS      17.3                       21.2
skew with SRAMs, routed, FF      11.5                       11.4
``cmd_`` offset, routed, SS      -1.3, worst -2.8           -1.9, worst -2.5
``ref_`` offset, routed, SS      +0.9, worst +4.1           -2.5, worst -9.1
``pred_`` offset, routed, SS     -1.2, worst -3.6           -3.0, worst -4.3
``cmd_`` offset, routed, FF      -0.3, worst -3.5           +1.1, worst +1.7
``ref_`` offset, routed, FF      +3.2, worst +5.7           +1.1, worst -3.0
``pred_`` offset, routed, FF     -1.1, worst -3.6           -2.4, worst -4.0
hold cells at the tree           1,359                      1,767
cells, routed                    68,383                     69,540
sign-off clock latency, SS       269.4                      341.5
sign-off clock skew              14.2                       20.0
sign-off port register skew      6.4                        6.5
sign-off setup, SS / hold, FF    +36.3 / +5.1               +25.5 / +7.1
===============================  =========================  =========================

Both meet the specification's 80 ps of core skew and 40 ps for the port registers at SS and FF.

Decision
--------

The tree builder's tree stays the default. The planned trunk adds about 70 ps of insertion delay at SS and
43 ps at FF, because its trunk, root, spine, taps and delay buffers stand in series ahead of local trees of
three to five levels. It has 4 ps more routed skew at SS and 6 ps more in sign-off's reading, 1,157 more
cells (408 more hold buffers at the tree stage) and 11 ps less setup slack. Its port registers are no nearer the mean,
since the balanced tree already puts them within 6 ps. The clock tree section of the specification now
describes the tree builder's tree. The trunk was taken out of the stage after these runs, so the stage
builds one structure; commit ``bea2fbd`` holds it.

Faults met
----------

- The first sign-off run on the planned layout read the trunk as nearly free: clock latency 239.9 ps where
  the skew script read 341.5 on the same parasitics, and 1,001 ``STA-1652`` warnings (``pin clock_trunk_0:29
  not found``). Each trunk net had the name of its buffer, so the parasitics reader took a node such as
  ``clock_trunk_0:29`` for a pin of the buffer. The nets are now named ``NAME_net``. The rebuilt layout has
  the same cells and figures, its sign-off run has no such warning, and its latency agrees with the script.
- ``repair_clock_tree`` changed nothing on the unbalanced taps (0 cells in two rounds).

Not run
-------

The whole sign-off run, and the views, the equivalence checks and the simulations of the planned layout,
were not run, because that layout is not the one handed on.
