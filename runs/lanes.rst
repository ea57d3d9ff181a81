Lane count
==========

The RTL of commit ``c3e0fd1`` builds at 3 and at 4 lanes (``CMC_LANES``). Both counts were taken through
the bench, synthesis and placement, and the one whose placed cell count lies nearer 50,000 was to be kept
if both throughput figures met their targets and placed timing stayed within about 5% of the period.

Bench
-----

Both builds ran the 12 runs of ``design.json`` in the simulator with assertions (the bench of commit
``c3e0fd1``, with eight blocks queued after each measured window). All 12 pass at both counts::

  L = 3  FIGURE large_block_cycles 246.00  INFO large_block_h_bound 246.00  INFO large_block_switch_cost 0.00
         FIGURE small_block_cycles 68.50   INFO small_block_h_bound 60.00   INFO small_block_switch_cost 4.25
  L = 4  FIGURE large_block_cycles 184.00  INFO large_block_h_bound 184.00  INFO large_block_switch_cost 0.00
         FIGURE small_block_cycles 55.00   INFO small_block_h_bound 52.00   INFO small_block_switch_cost 1.50

The earlier figure of 180.9 at 4 lanes came from a window that ended on the last block sent, so the H side
drained its queue inside it. The bench with no blocks after the window still gives 180.90, and now fails
that run as below the floor of 184.

At 3 lanes the small blocks lose 8.5 cycles a block on top of the H side's 60, most of it at the V side,
where each strip switch costs 5 idle cycles (2 at 4 lanes) because the next strip's window fills only after
the last group of the strip. The figure stays 3.5 cycles inside its target.

Synthesis and placement
-----------------------

The same synthesis script and flow, 8 threads, on the frozen outline of the four-lane design first and
then on the outline recomputed at 53% for three lanes:

==========================================  ===================  ===================
Figure                                      L = 3                L = 4
==========================================  ===================  ===================
synthesized cells                           59,134               61,506
standard cell area at the floorplan         8,647 um2            8,989 um2
placed cells (after placement and repair)   63,299               65,772
setup WNS at SS after placement             +20.5 ps             +27.2 ps
routed cells (trial, through the ECO)       66,120               68,383
setup WNS at SS, routed, extracted          +15.1 ps             +29.6 ps
hold WNS at FF, routed, extracted           +9.2 ps              +4.9 ps
router violations                           0                    0
==========================================  ===================  ===================

The four-lane column is the layout of the sign-off pass (``signoff_pass.rst``), the three-lane column the
trial in a scratch folder on the outline that the floorplan now holds (320 rows, 7,312 sites).

Decision
--------

Three lanes. Their placed cell count lies 2,473 cells nearer 50,000, both figures meet their targets
(246.00 against 253.3, 68.50 against 72), and placed timing is met with 20.5 ps to spare. The gain is
small: the lanes are a smaller share of the block than the plan assumed, and the row aligner and chunk
assembler that three lanes need take back part of what the lost lanes save (the split by unit is in the
specification, section Size). The requirement's "about 50,000 placed cells" is missed by 32%.

Continuous integration and the mutant draws run the chosen count. The four-lane bench runs above are the
record of the other count.
