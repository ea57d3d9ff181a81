ECO stage
=========

The last repairs used to sit at the end of the route stage. They now form a stage of their own,
``flow/eco.tcl``, which runs on the routed database (``routed.odb``) and writes the final database, DEF,
netlist and SPEF that sign-off and the views read. It times the functional constraints (scan enable free)
and the shift constraints as four scenes, SS and FF in each mode, on extracted wires, and repairs only
what fails. Cells that the repair leaves as they were are locked while new and resized cells are
legalised, and only nets whose pins changed or moved lose their wires ahead of the incremental route.
``eco.rpt`` gives each figure before and after the stage and the count of changes.

Runs at commit ``ab0207c``, on the routed layout of the sign-off pass (``runs/signoff_pass.rst``).

On the clean layout
-------------------

Route and ECO from the clock tree database (``make eco gds`` in a scratch folder, 4 threads): routing took
46 s and the ECO stage 14 s. The stage found nothing failing and printed that nothing changed::

  eco_result unchanged
  cells_added 0
  cells_resized 0
  nets_rerouted 0

The final DEF was identical, byte for byte, to the one that the route stage had written before the split.
``signoff run --only slack,electrical`` on it passed with setup +36.3 ps and hold +5.1 ps, as in the
sign-off pass.

On a layout with violations made on purpose
-------------------------------------------

To see the stage repair something, a scratch copy of the routed database was given slower cells on the
worst setup paths, faster ones on short hold paths, and three weak drivers. The ECO stage then gave:

======================================  ============  ===========
Figure                                  Before        After
======================================  ============  ===========
setup WNS, func, SS                     -307.9 ps     +0.6 ps
setup TNS, func, SS                     -10,742.8 ps  0
hold WNS, func and shift, FF            -8.2 ps       +7.1 ps
slew violations                         146           0
capacitance violations                  3             0
cells added, resized                                  151, 55
nets rerouted                                         377
router violations                                     0
======================================  ============  ===========

No existing cell moved. ``signoff run --only slack,electrical,routing,placement`` on the repaired copy
passed (setup +7.5 ps at SS, hold +7.1 ps at FF). With a shift period shortened in a scratch copy of the
shift constraints to 1,140 ps, the stage mended shift setup from -199.3 ps to 0.0 ps by resizing 40 cells;
at 800 ps it could not, and it reported ``eco_result failing`` and still wrote the final views.

Not run: DRC and LVS on the repaired copies.
