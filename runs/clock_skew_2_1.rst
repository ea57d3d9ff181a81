Core clock skew in release 2.1
==============================

The ``core_clk`` tree comes from the tree builder, grown from the east pin over every register. The seven SRAM
clock gates are taken off the clock before the tree is built. Each is then placed at its macro's clock pin as
an ICGx4 and fed through a buffer of its own from the net two levels above the input of the nearest ungated
leaf buffer (specification, section Clock tree). That gives the SRAM two stages below that tap net against the
registers' three, and the gate's delay is meant to stand in for the third buffer.

The skew script reported 29.5 ps at SS and 17.6 ps at FF on release 2.0 and 47.7 and 32.9 ps on release 2.1.
We read both final layouts again to find which sinks and branches set those figures.

Cause
-----

The registers' spread hardly moved. The rise comes from the SRAM clock pins, which in 2.1 arrive 15 to 27 ps
at SS ahead of the registers that drive their inputs and take their outputs (their own registers). In 2.0
they arrived within 7 ps of them.

- Without the SRAM pins the skew is 31.9 ps at SS and 19.5 ps at FF in 2.1, against 29.5 and 17.6 ps in 2.0.
  The latest sink is a ``u_window_buffer.read_word`` flop behind its clock gate and one or two buffers below the
  gate in both releases, 18.4 ps after the mean in 2.1 and 17.4 ps in 2.0.
- In 2.1 every one of the seven SRAMs is earlier than every register. ``u_tp_buffer.g_bank[1]`` is the earliest
  sink at both corners, 29.3 ps before the mean at SS. In 2.0 the earliest sink was an ungated ``u_hside``
  register, 12.1 ps before the mean, and the SRAMs lay between 4.1 ps before and 7.4 ps after it.
- The tap rule counts stages, not picoseconds. In 2.0 the registers below each tap net reached their clock pins
  77 to 87 ps after the net, and the SRAM's buffer and gate took 74 to 85 ps. In 2.1 the registers take 109 to
  113 ps and the buffer and gate 85 to 95 ps.
- The tree builder built a different tree in 2.1. The tap nets are level 5 nets with four to seven cells and
  24 to 38 fF (level 6 and 7 nets with two to seven cells and 12 to 28 fF in 2.0). The tree has 207 BUFx12
  against 87, and below level 5 a tree cell costs 31.2 ps at SS against 29.7 ps. The gate of the latest
  flops (``clockgate$_380``) now drives two levels of buffers, where 2.0 hung its seven flops on the gate
  itself. 23 gates drive buffers in either release, 12 of them the same.
- The spare flops set neither end. The 75 spare flops on ``core_clk`` arrive between 276.9 and 295.0 ps at SS
  and between 171.2 and 186.8 ps at FF, inside the other registers' range, and the skew without them is the
  same. Eight of them sit alone on a leaf buffer, as the spare record states, and one gated spare flop sits
  alone on a leaf below its gate. 2.0 also had 15 single-flop leaves, all of them design flops.
- The new chain order changes no clock net. Its effect on the tree can only come through placement.

The insertion delay fell by 20 ps at SS, mostly because the root buffer now stands at the port (69 um from
it in 2.0, 53.6 ps to its output against 26.0 ps). That delay is common to every sink and does not enter the skew.

We count this as a fault of the SRAM tap rule, not a consequence of the spare plan. The specification says
the SRAM is clocked with the registers that drive its inputs, and in 2.1 it is not. The rule held in 2.0
because three tree stages happened to cost what a buffer and an ICGx4 cost. Nothing in the flow compares the
SRAMs with their registers. The skew script only counts them in the max-min figure, which still passes its
limits of 80 and 73 ps. We did not rebuild 2.1 without the spares or with 2.0's chain order, so which of the
two changes moved the tree is open.

Extreme sinks
-------------

Latencies are the skew script's, midway between early and late arrival, on ``final.spef``. The branch gives
the last cells above the sink and the number of cells from the port. Loads are those of the cell that drives
the sink.

=================  ==========================================  =======  ===========================================  ========================
Release, corner    Sink                                        ps       Branch                                       Driver load
=================  ==========================================  =======  ===========================================  ========================
2.0 SS, earliest   ``u_hside.u_stage.stripe_valid[1]``         295.4    ``clkbuf_5_4__f``, ``clkbuf_leaf_9``,         18 sinks, 12.8 fF
                                                                        ``clkbuf_leaf_56`` (8 cells)
2.0 SS, latest     ``u_window_buffer.read_word[0][19]``        324.9    ``clkbuf_5_5__f``, ``clkbuf_leaf_10``,        6 sinks, 16.8 fF
                                                                        ``clockgate$_377`` (ICGx8DC),
                                                                        ``clkbuf_leaf_0__014218_`` (9 cells)
2.0 FF, earliest   ``u_hside.u_stage.stripe_valid[1]``         177.6    as at SS                                     18 sinks, 12.8 fF
2.0 FF, latest     ``u_window_buffer.read_word[2][51]``        195.2    ``clkbuf_5_4__f``, ``clkbuf_leaf_7``,         1 sink, 0.8 fF
                                                                        ``clockgate$_420`` (ICGx8DC),
                                                                        ``clkbuf_leaf_1__014261_`` (9 cells)
2.1 SS, earliest   ``u_tp_buffer.g_bank[1]`` SRAM ``clk``      257.9    ``clkbuf_4_2__f`` (tap net), its SRAM         1 pin, 25.6 fF
                                                                        buffer, the ICGx4 (7 cells)
2.1 SS, latest     ``u_window_buffer.read_word[0][37]``        305.6    ``clkbuf_4_0__f``, ``clkbuf_leaf_4``,         3 sinks, 3.8 fF
                                                                        ``clockgate$_380`` (ICGx2), two BUFx12
                                                                        below the gate (9 cells)
2.1 FF, earliest   ``u_tp_buffer.g_bank[1]`` SRAM ``clk``      156.3    as at SS                                     1 pin, 25.6 fF
2.1 FF, latest     ``u_window_buffer.read_word[1][41]``        189.2    ``clkbuf_4_0__f``, ``clkbuf_leaf_5``,         4 sinks, 3.5 fF
                                                                        ``clockgate$_399`` (ICGx2), two buffers
                                                                        below the gate (9 cells)
2.1, earliest reg  ``u_hside.select_token[29]``                273.8,   ``clkbuf_5_2__f``, ``clkbuf_leaf_38`` (nine   6 sinks, 6.9 fF
                                                               169.8    gates, 31.0 fF), ``clockgate$_374``
                                                                        (ICGx8DC) (8 cells)
=================  ==========================================  =======  ===========================================  ========================

Offsets from the script's mean arrival, in ps:

===================================================  ================  ================  ================  ================
Figure                                               2.0 SS            2.1 SS            2.0 FF            2.1 FF
===================================================  ================  ================  ================  ================
mean insertion delay                                 307.5             287.2             184.1             176.4
latest sink                                          +17.4             +18.4             +11.1             +12.8
earliest register                                    -12.1             -13.4             -6.5              -6.6
earliest SRAM clock pin                              -4.1              -29.3             -4.3              -20.1
skew, registers alone                                29.5              31.9              17.6              19.5
skew, the script's figure                            29.5              47.7              17.6              32.9
SRAM less the mean of its own registers, mean        -2.8              -22.3             -4.9              -15.5
same, range over the seven SRAMs                     -6.7 to +3.4      -27.4 to -15.0    -6.9 to -1.6      -19.5 to -9.7
===================================================  ================  ================  ================  ================

Skew on timed paths
-------------------

For every endpoint we took its worst path and the difference between the capture and the launch latency, so
a positive figure helps setup and costs hold. The register paths are unchanged. The larger max-min figure
shows up only on the paths through the SRAMs, and there the slack is large.

=======================================================  ======================  ======================
Paths                                                    2.0                     2.1
=======================================================  ======================  ======================
register to register, setup at SS, by endpoint           -23.0 to +22.9          -18.9 to +21.6
register to register, hold at FF, by endpoint            -10.7 to +12.0          -11.6 to +11.3
SRAM reads, all 1,072 register pairs, SS, mean (range)   +3.6 (-10.9 to +18.7)   +23.8 (+10.8 to +35.2)
SRAM reads, FF                                           +4.6 (-3.6 to +14.7)    +15.0 (+4.2 to +24.2)
SRAM writes, all 1,138 register pairs, SS                -0.1 (-10.6 to +17.1)   -22.6 (-39.5 to -9.7)
SRAM writes, FF                                          -4.1 (-10.2 to +6.1)    -17.2 (-28.8 to -5.5)
worst setup slack at SS, SRAM writes                     +399.3                  +401.6
worst hold slack at FF, SRAM reads                       +162.1                  +151.5
worst hold slack at FF, SRAM writes                      +4.1                    +10.6
SRAM input bits whose driver is a hold cell              371 of 1,154            271 of 1,154
=======================================================  ======================  ======================

The early SRAMs also relieve hold on their write paths. 100 fewer SRAM input bits end on a hold cell, so
part of the hold cells that 2.1 saved probably came from the SRAM taps and not from the chain order.

A fix would choose each tap by arrival, not by level. It would take the tree net whose arrival plus the
buffer and gate delay comes closest to the mean of the SRAM's own registers, and the skew script would print
that offset. We have not tried it.

How we read it
--------------

Both layouts were read in the router's timer, with the functional constraints at ``CORE_GRADE=1.2``, both
corners and each release's ``final.odb`` and ``final.spef``. Release 2.0's layout has no spares, and its
``cts.sha256`` holds the digest of 2.0's ``flow/cts.tcl``.

- ``scripts/clock_skew.tcl``, as ``make clock-skew`` runs it, on each layout. It gave the release figures
  exactly (29.5 and 17.6 ps, 47.7 and 32.9 ps).
- A reading script in the router that walks ``core_clk`` from the port through buffers and gates and writes
  every tree cell with its level, parent, load and arrival at both corners, and every sink with its driver and
  latency. It also writes the worst path into each endpoint for setup and hold at both corners, and every
  register that an SRAM output reaches or that reaches an SRAM input.
- Python scripts on those tables for the extremes, the branches, the tap nets, the spare flops and the
  timed pairs, and a count of the hold cells on SRAM inputs from each ``final.v``.

The reading scripts are kept outside the repository. Each reading took about two minutes on 4 threads.

What went unchecked
-------------------

- We rebuilt nothing, so the share of the spares and of the chain order in the new tree is unknown.
- The tree reading is the router's timer, not sign-off's. With the functional constraints alone that timer
  gives -3.7 ps of setup at SS (1.2 GHz) on a ``u_vside.u_filter`` product register of 2.1, where the flow's
  own constraints give +20.8 ps and sign-off +26.2 ps. It gives +3.7 ps on 2.0 against the flow's +16.5 ps.
  We did not reconcile this here. It does not touch the latencies, and the SRAM slacks above are hundreds of ps.
  Release 3.0's integration notes (section Timing the block flat) give the cause.
- The skew script counts the seven SRAM clock pins among its registers as well (12,664 "registers" in 2.1
  are 12,657 flops and the seven SRAMs), because the timer does not mark the macros as macros. The skew is
  unaffected and the mean moves by less than 0.1 ps.
- Timed pairs are the worst path into each endpoint. Launch registers that are not on an endpoint's worst
  path were counted for the SRAMs only.
