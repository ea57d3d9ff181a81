Hand-off views
==============

The views were built from the sign-off pass layout (the same ``final.def`` that *Sign-off pass* judged) with
``make check-views THREADS=4 VIEWS_DIR=build/views/final``, which runs ``make views`` first. The six timing models,
the abstract, the netlist and both constraint files took 44 s on 4 threads. The comparison of the models
against the flat block and the abstract trial took 11.5 minutes, nearly all of it the six flat analyses.

What changed in the views
-------------------------

- The models were written with ideal clocks. The views script read the constraints without a built tree, so
  the budgets' helper left the clocks ideal and the arcs held no insertion delay. Each session now reads the
  parasitics, the constraints with the tree marked built, and the parasitics again.
- There are models of both modes at SS, TT and FF, six sessions of one corner each.
- The constraints for the integrator are written per mode. They count each budget from the clock pin by adding
  the arrival of the block's reference port register at the corner, and bound each reset by one period less
  that clock's early arrival, because the model folds the synchronizer's latency into the reset's check. The
  clock crossings stay out, since they lie inside the block. Without ``set_propagated_clock`` the timer took the
  model's tree delay out of every arc (cmd_ready read 266 ps from the clock pin where the flat block reads
  542 ps), so the file propagates both clocks.
- The abstract from ``write_abstract_lef -bloat_occupied_layers`` had the size, all 426 signal pins on their
  edges and layers, VDD and VSS as 19 M7 straps each with ``USE POWER`` and ``USE GROUND``, and whole-die
  obstructions on M1 to M7 and the threshold implant layers. It had none on the cut layers, so V1 to V6 are now
  blocked too.
- The GDS merge now stops if the DEF holds no fill, if an SRAM cell is not empty, or if an SRAM placement
  lacks its instance name.

Models against the flat block
-----------------------------

Each model was read by OpenSTA (``sta``) in a wrapper whose ports run straight to the block's pins, under the
integrator's constraints of its mode and corner. The flat block was read by OpenROAD from ``final.def`` with
the SPEF and the block's own constraints, as sign-off reads it. For every port the worst setup and hold slack
of the two were compared. The check fails if a port has no pin in the model, if a path is timed on one side
only, or if the model reads more than 15 ps more or less slack than the flat block.

The table gives, for each interface, the worst slack on each side and the range of model minus flat over its
ports, in ps. Only ports with a timed path count (the constant prediction bits and the scan controls have
none). Shift is much like func at the same corner apart from the long budgets.

=================  =====  ======  ======  ===========  ======  ======  ===========
Interface          Check  SS                           FF
-----------------  -----  ---------------------------  ---------------------------
\                         Flat    Model   Difference   Flat    Model   Difference
=================  =====  ======  ======  ===========  ======  ======  ===========
commands           setup  117.7   109.0   -11.6, +1.9  251.7   244.4   -9.2, +1.2
commands           hold   79.1    79.2    -0.1, +11.8  34.0    35.9    -0.3, +7.5
reference stream   setup  66.8    65.8    -1.0, +2.3   278.0   276.9   -1.1, +1.4
reference stream   hold   69.5    69.1    -5.6, +2.3   25.1    24.5    -2.7, +1.3
predictions        setup  53.5    53.4    -0.1, +2.3   242.6   242.0   -0.6, +1.3
predictions        hold   79.6    79.8    +0.2, +2.4   30.4    30.1    -0.2, +1.3
register ring      setup  2273.3  2263.7  -9.6, +2.2   2567.4  2562.8  -4.7, -0.1
register ring      hold   43.0    37.9    -11.7, +2.6  13.2    11.2    -6.0, +1.1
scan               setup  208.4   208.4   -0.1, +2.6   318.3   317.8   -0.6, +1.0
scan               hold   22.1    24.7    +0.1, +2.6   4.5     5.7     -0.3, +1.1
resets             setup  905.5   905.4   -0.2, -0.1   904.4   904.2   -0.2, +1.0
=================  =====  ======  ======  ===========  ======  ======  ===========

These are the func figures. In shift the widest differences were +12.7 ps (command hold, SS) and -11.7 ps
(ring hold, SS), and at TT +12.5 and -8.4 ps::

  VIEWS CHECK PASS: 6 models, 0 faults

Most ports agree within 3 ps. Two interfaces differ by more:

- Commands. The ``cmd_*`` inputs reach their first buffer over long port wires (``cmd_data[72]`` carries
  29.2 fF, where a ``ref_tdata`` pin carries 0.8 fF). A Liberty pin holds that as one lumped capacitance, so the
  driver in front of the model sees the whole wire at once, without the resistance that shields part of it in
  the flat block, and the model's own arcs count the wire from an ideal source. The path then comes out longer
  in the wrapper, so the model reads hold up to 13 ps better and setup up to 12 ps worse. The router's timer on
  the flat block agrees with OpenSTA here (103.9 against 106.8 ps on ``cmd_data[72]`` hold, against the
  model's 118.6), so the error is the model's. Input buffers at the ``cmd_*`` pins would remove it.
- Register ring. The model reads up to 12 ps less slack. The router's timer on the flat block reads the same
  paths as the model within 3 ps (``ring_in_data[3]`` hold 38.6 ps against the model's 41.2 and OpenSTA's 46.1),
  so this is the difference between the timer that wrote the model and OpenSTA, on the short ring paths.

The smallest port margin is the hold of ``scan_in[8]`` at FF, 4.5 ps flat and 5.7 ps in the model, in both
modes.

Two things had to be settled for the comparison to mean anything. OpenSTA reads a reference pin's late
arrival for a maximum output delay and its early arrival for a minimum one, as it does for inputs. The first
integrator constraints took the opposite for outputs, and every output read 39 ps less slack in the model at
SS, in setup and hold alike. And OpenSTA passes no clock edge through the kit's clock gate while its SE pin is
held at 1, so in shift it left every register behind a gate untimed (``pred_tdata``, ``pred_tlast`` and five
of the core ``scan_out`` had no path). The flat shift analysis therefore holds the case at the scan flops' SE
pins, leaves the gates' SE free, and excludes the ``scan_en`` port itself.

The check was seen to fail on two bad models, each at func SS:

- ``cortes_mc_func_SS.lib`` with the two timing groups of ``ref_tvalid`` removed::

    func_SS ref_tvalid setup: no timed path in the model
    func_SS ref_tvalid hold: no timed path in the model
    VIEWS CHECK FAIL: 1 models, 2 faults

- the same model with the pin ``ref_tlast`` removed (the timer only warned that the wrapper's port was not
  found)::

    func_SS ref_tlast: no pin in the model
    VIEWS CHECK FAIL: 1 models, 1 faults

Before the shift fix above, the check also failed on the untimed gated registers and, after a first fix, on
``scan_en``, which the fix had left free.

Abstract in a small top
-----------------------

``check-views`` also places the abstract in a small OpenROAD top (``scripts/abstract_trial.tcl``): the block at
(17.28, 17.28) um in R0, a port on each pin edge's layer wired to a block pin, one net across the die through
the block's rows, M8 straps at the block's two feed heights and M9 straps above, with ``add_pdn_connect`` from
M8 onto the block's M7 pins. After global and detailed routing ``scripts/check_abstract.py`` found no router
marker, the crossing net over the block on M8 only, and two vias from M8 on each of the 38 supply straps::

  abstract trial: 4 nets routed, 0 router markers, 38 supply straps, 0 faults
  ABSTRACT CHECK PASS

With the M6 and M7 obstructions taken out of the abstract the router took the crossing net over the block
on M6, and the check failed::

  net cross_in runs on M6 over the block at (22.128, 62.032)
  ABSTRACT CHECK FAIL

A first trial with the block at (20, 20) um stopped in the detailed router with no access point on the
block's pins (``DRT-0073``), because its M4 and M5 pins were off the top's tracks. The block must stand on a
multiple of 48 nm from the top's track origin, and 8.64 um also keeps the M7 tracks and the rows.

GDS
---

The merge of the final DEF gave 884 cells with 487,507 fillers and the seven SRAM placements empty, each with
its instance name as property 1 (52 s). The same merge on the DEF without its fillers stopped with
"no filler cells: the DEF holds no fill".

Not done
--------

- The top's own timing was not run: the models were compared in a wrapper, not in a decoder core.
- The abstract trial routes five nets. It shows pin access and the obstructions, not the routability of
  a full top.
- The SRAM views are typical only, so the block's internal timing around them stays an estimate. No port path
  passes through an SRAM.

On the three-lane layout
------------------------

The first clean ``make signoff`` of the three-lane design (commit ``dafd330``) failed this check on one port::

  func_SS cmd_data[25] setup: model 128.3 ps against flat 143.9 ps (-15.6 ps)
  func_SS cmd_data[25] hold: model 130.4 ps against flat 114.7 ps (+15.7 ps)
  shift_SS cmd_data[25] setup: model 6401.6 ps against flat 6419.1 ps (-17.5 ps)
  shift_SS cmd_data[25] hold: model 130.4 ps against flat 114.4 ps (+16.0 ps)
  VIEWS CHECK FAIL: 6 models, 4 faults

The cause was the one found above on the command ports, grown past the tolerance. The command logic lies
east of the window SRAMs, and the first cell on twelve ``cmd_*`` nets stood 58 to 102 um from its pin
(``cmd_data[25]`` drove ``load_slew5456`` 97.3 um away). The clock tree stage now moves every port buffer
that lies more than 20 um from its pin onto the pin, before the tree is built, so the long wire lies behind
the buffer, inside the block. It moved the buffers of 12 command ports and 6 scan outputs, every port net
now ends within 18.1 um of its pin, and setup at SS rose from +15.1 to +21.1 ps in the flow's own reading.
