CORTES-MC integration notes
===========================

CORTES-MC is a flat ASAP7 hard macro with seven SRAM macros inside, placed between the reference cache (north) and reconstruction (south), with the motion-vector unit to the west.
Its ports and their behaviour are specified in *CORTES-MC interface*, and its floorplan and clocking in *CORTES-MC specification*.

Clocks
------

``core_clk`` runs at 1.1 GHz (0.909 ns) and is shared with the decoder.
``ring_clk`` runs at 200 MHz (5.0 ns) and is asynchronous to it.
In scan shift both run at 100 MHz.
Both enter at the east edge.

Inside the block, core-domain skew is held within 80 ps, and every port register lies within 40 ps of the core mean arrival at SS and FF.
The port budgets below count from that mean arrival.

Resets
------

Both resets are active low, may assert at any time and release in any order.
The block synchronizes their release in its own domains, so no sequencing is needed outside.

============  =================================  ===============
Reset         Minimum low time                   Example
============  =================================  ===============
core_rst_n    24 ``core_clk`` cycles             21.8 ns
ring_rst_n    8 ``ring_clk`` cycles              40 ns
============  =================================  ===============

On a core reset the reference cache, the motion-vector unit and reconstruction must discard every transfer in flight with the block (*CORTES-MC interface*, section Resets).
After a core reset ``cmd_ready`` stays low until the block has reloaded its modes from the ring, within 24 ring cycles.
The reset inputs are timed as asynchronous inputs with a maximum delay of one core period.

Ports
-----

Budgets are the delays outside the block.
Each applies to inputs and outputs alike, including the ready or valid that runs against the data.
The inputs are driven by ``BUFx4_ASAP7_75t_R``.

==================  ======================================  =====  ==================================  ===========
Interface           Ports                                   Edge   Budget, in and out                  Output load
==================  ======================================  =====  ==================================  ===========
Commands            ``cmd_*``                               West   455 ps                              10 fF
Reference stream    ``ref_*``                               North  364 ps                              5 fF
Predictions         ``pred_*``                              South  410 ps                              5 fF
Register ring       ``ring_*``                              East   2.0 ns of ``ring_clk``              5 fF
Clocks and resets   ``core_clk``, ``ring_clk``, resets      East   resets as above                     none
Test                ``scan_*``                              East   455 ps in func, 3.0 ns in shift     5 fF
==================  ======================================  =====  ==================================  ===========

North and south pins are on M5, east and west pins on M4.
The block routes signals on M2 to M7, inside the specification's M1 to M7. M1 holds only the cells' own pins, because a router wire on M1 across a pin breaks the kit's rule V0.M1.AUX.3.
The SRAM cells are empty in the block's GDS, since the kit's fakeram macros ship no layout. The integrator merges each memory's own layout into them.

The block holds one node of the register ring.
A request for it carries a hop count equal to its position on the ring, and the node forwards every frame 3 ``ring_clk`` cycles after its header arrives.

Scan
----

There are nine chains: ``scan_in[7:0]`` and ``scan_out[7:0]`` on ``core_clk``, and ``scan_in[8]`` and ``scan_out[8]`` on ``ring_clk``.
``scan_en`` also enables the clock gates for test, and ``scan_mode`` must be held at 0 in functional mode.

Supply
------

The VDD and VSS straps on M7 are the block's supply pins, and the SoC grid connects to them by vias.
The block's static drop stays within 3% per rail, counting 3 mW for each active SRAM.
The drop is measured with the SoC grid reaching every M7 strap through via arrays at two heights, 22.3 um and 67.0 um above the die's bottom edge, which is where two horizontal SoC straps would cross the block.
The SoC grid must reach each strap at least at those two points; more via points only lower the drop.
The drop of the SoC grid above them adds to it and is the integrator's to budget.

Views
-----

The Makefile builds the hand-off views:

* GDS
* abstract LEF
* Liberty timing views for each corner
* gate-level netlist
* SPEF for each corner
* SDC for the ``func`` and ``shift`` modes

The SRAM timing views are typical only, with a 10% derate in the block's analysis.
Timing and power figures that rest on them are estimates.
