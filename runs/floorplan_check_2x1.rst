Floorplan check for both layouts
================================

The floorplan check (``scripts/check_floorplan.py``) now reads the layout's settings file (``--settings``).
The outline, the macro places, the pin placement and the issue loop region are taken from it, and
``layout_name`` selects the structural macro rules. A layout whose pins are placed in groups also needs the
pin script's result (``--pins``). The scan chain, spare, reach, chain order and keep-out rules are the same
as before.

New rules
---------

.. list-table::
   :header-rows: 1

   * - Rule
     - Layouts
     - Passes when
   * - outline
     - both
     - the rows and sites equal ``outline_rows`` and ``outline_sites``. The die is sites x 0.054 + 2 margins by
       rows x 0.27 + 2 margins (to 0.001 um), the starting utilization is at most ``outline_utilization``
       and the aspect lies within ``outline_aspect``
   * - macro places
     - both
     - every macro stands at its ``macro_places`` entry (to 0.001 um, R0 = N, MY = FN). The index counts the
       master's instances in dictionary name order, as the floorplan stage does, and no macro is left without a
       place
   * - 2:1 macro structure
     - cortes_mc_2x1
     - the window SRAMs are R0 MY R0 MY in two back-to-back pairs with a 6 to 10 um channel, all four flush
       north. Both transpose banks are MY in one column, with bank 1 flush north and bank 0 flush south. The
       weighting SRAM is R0 and flush south, and the groups run west to east in that order ("flush" is less
       than 0.048 um)
   * - pins of the result
     - pin groups
     - every signal pin has the layer, centre and size of its ``--pins`` line (to 0.0005 um), with none
       missing or extra
   * - pin groups
     - pin groups
     - every signal pin falls in a group (first matching group), and each group has pins. Each pin lies on its
       group's edge and lay on the same edge in release 3.0. Sorting by place along the edge gives the same
       sequence in the layout as in ``flow/pins.tcl``, and a spread group's pins lie within its span
   * - issue loop region
     - with ``loop_region``
     - at least one placed cell matches ``loop_registers`` in the layout DEF, and every match lies wholly
       inside the region (LEF sizes). Without a region, an INFO line gives the count and bounding box

Runs on the layouts
-------------------

For the 2:1 layout we used the floorplan, pin script result, placement, spare record and final DEF of one
build of ``cortes_mc_2x1`` from the uncommitted two-layout flow. They were copied before a later rerun of
the build replaced them (sha256 of floorplan.def ``38dae384``, pins.tcl ``d9136062``, placed.def
``9743844e``, final.def ``43c6631a``)::

  python3 scripts/check_floorplan.py build/cortes_mc_2x1/layout/floorplan.def build/cortes_mc_2x1/layout/placed.def \
    --settings flow/layouts/cortes_mc_2x1.tcl --pins build/cortes_mc_2x1/layout/pins.tcl \
    --spares build/cortes_mc_2x1/layout/spares.txt

Every rule passed (0 rules failed) on placed.def and on final.def. The lines of the outline and the new
rules were the same on both::

  PASS starting utilization 53.00% of the frozen core, at most 53% (cells 7932 um2, macros 9432 um2)
  PASS die 259.25 x 129.60 um, aspect 2.000
  PASS die 259.254 x 129.600 um, frozen 259.254 x 129.600 um
  PASS core 257.094 x 127.440 um, 472 rows of 4761 sites, frozen 472 of 4761
  PASS 426 signal pins at the places of the pin groups' result
  PASS 426 signal pins in 4 pin groups
  PASS pin group cmd: 98 pins on the west edge in release 3.0's order, within 2.000 to 42.000 um
  PASS pin group ref: 131 pins on the north edge in release 3.0's order, within 4.000 to 88.000 um
  PASS pin group pred: 139 pins on the south edge in release 3.0's order, within 177.500 to 234.000 um
  PASS pin group east: 58 pins on the east edge in release 3.0's order
  PASS window SRAMs flush north (gaps 0.024 0.024 0.024 0.024 um)
  PASS transpose SRAMs face east (MY) in one column (x 135.000 and 135.000 um)
  PASS transpose SRAMs flush north (bank 1) and south (bank 0)
  PASS 7 macros at the places of the layout settings
  PASS 441 placed cells of the issue loop (u_scheduler.*) inside the region 113.000 54.800 133.000 74.800 um, bounding box 113.022 54.810 132.948 74.520 um

The placement of a later rerun (placed.def ``ba8234a0``, 646 spares instead of 610) also passed every rule.
Its loop cells reach 74.790 um, 0.010 um below the top of the region.

The 2:1 core starts at 52.9996%, so about 0.14 um2 more cell area would fail the utilization rule. The
floorplan stage stops at the same limit.

Given the floorplan DEF as the layout too, the outline, pin and macro rules pass. The chain rule and the loop
region rule fail there, because the placement stage stitches the chains and places the cells::

  FAIL 0 placed cells of the issue loop (u_scheduler.*) inside the region 113.000 54.800 133.000 74.800 um, bounding box none
  FAIL 0 complete scan chains, planned 9

For the 4.5:1 part we ran the check before and after the change on floorplan.def, final.def and spares.txt
of the release 3.0 build, adding ``--settings flow/layouts/cortes_mc.tcl`` to the second run. The same pair
of runs was made on its placed.def. Both pass, and ``diff`` of the outputs shows only two added lines. The
other 54 lines are the same:

.. list-table::
   :header-rows: 1

   * - Line
     - Before
     - After
   * - after the weighting SRAM and macro order rules
     - none
     - ``PASS 7 macros at the places of the layout settings``
   * - after the keep-out rules
     - none
     - ``INFO 441 placed cells of the issue loop (u_scheduler.*), no region, bounding box 139.698 1.620 234.738 16.740 um``

Failing inputs
--------------

Each run used the 2:1 command above without ``--spares``. In each, one input was replaced by a mutated copy:
the settings file, the pin script's result, the floorplan DEF or the placed DEF. Every run exited with 1.
Where a moved macro also failed the macro place rule and the two keep-out rules, only the rule under test is
shown. Paths in the messages are shortened.

.. list-table::
   :header-rows: 1

   * - Rule
     - Bad input
     - Result
   * - utilization
     - settings, ``outline_utilization 0.52``
     - ``FAIL starting utilization 53.00% of the frozen core, at most 52% (cells 7932 um2, macros 9432 um2)``
   * - aspect
     - settings, ``outline_aspect {2.05 2.50}``
     - ``FAIL die 259.25 x 129.60 um, aspect 2.000``
   * - rows
     - settings, ``outline_rows 470``
     - ``FAIL die 259.254 x 129.600 um, frozen 259.254 x 129.060 um`` and
       ``FAIL core 257.094 x 127.440 um, 472 rows of 4761 sites, frozen 470 of 4761``
   * - sites
     - settings, ``outline_sites 4762``
     - ``FAIL die 259.254 x 129.600 um, frozen 259.308 x 129.600 um`` and
       ``FAIL core 257.094 x 127.440 um, 472 rows of 4761 sites, frozen 472 of 4762``
   * - die
     - settings, ``outline_margin 1.00``
     - ``FAIL die 259.254 x 129.600 um, frozen 259.094 x 129.440 um``
   * - settings read
     - settings without ``outline_aspect``
     - ``FAIL cannot read the layout settings: settings.tcl sets no outline_aspect``
   * - ``--pins`` with groups
     - ``--pins`` left out
     - ``FAIL flow/layouts/cortes_mc_2x1.tcl places the pins by groups, so --pins is needed``
   * - ``--pins`` with the table
     - the 4.5:1 settings with ``--pins``
     - ``FAIL cortes_mc.tcl places the pins by table, so --pins is not taken``
   * - pins of the result
     - floorplan DEF, ``cmd_data[13]`` 0.048 um north
     - ``FAIL 426 signal pins at the places of the pin groups' result, moved or missing: cmd_data[13]``
   * - pins of the result
     - pins result without the line of ``cmd_data[13]``
     - ``FAIL 425 signal pins at the places of the pin groups' result, not in the result: cmd_data[13]``
   * - group order
     - ``cmd_data[13]`` and ``cmd_data[14]`` swapped in the floorplan DEF and the pins result
     - ``FAIL pin group cmd: 98 pins on the west edge in release 3.0's order, within 2.000 to 42.000 um,
       wrong: cmd_data[14] in the place of cmd_data[13]``
   * - spread span
     - ``pred_tdata[75]``, the easternmost pred pin, moved to x 234.492 in the floorplan DEF and the pins
       result
     - ``FAIL pin group pred: 139 pins on the south edge in release 3.0's order, within 177.500 to 234.000 um,
       wrong: pred_tdata[75] at 234.492 um``
   * - group edge
     - settings, group cmd on the north edge
     - ``FAIL pin group cmd: 98 pins on the north edge in release 3.0's order, within 2.000 to 42.000 um,
       wrong: cmd_data[0] off the north edge cmd_data[10] off the north edge ...``
   * - group edge in release 3.0
     - ``ref_tdata[52]`` moved to the west edge at y 41.904 (floorplan DEF and pins result), and
       ``ref_tdata?52?`` added to group cmd
     - ``FAIL pin group cmd: 99 pins on the west edge in release 3.0's order, within 2.000 to 42.000 um,
       wrong: ref_tdata[52] not on the west edge in release 3.0``. The pin side rule also failed
   * - every pin in a group
     - settings without group east
     - ``FAIL 426 signal pins in 3 pin groups, in none: core_clk core_rst_n ring_clk ring_in_data[0] ...``
   * - group with pins
     - settings with a group ``none`` of pattern ``nothing_*``
     - ``FAIL pin group none: 0 pins on the west edge in release 3.0's order, within 50.000 to 60.000 um``
   * - macro places
     - floorplan DEF, weighting SRAM 1 um east
     - ``FAIL 7 macros at the places of the layout settings, wrong: u_weight.u_sram.u_macro at (218.458,
       1.104) N, planned (217.458, 1.104) N``
   * - macro places (index)
     - settings, places of transpose banks 0 and 1 swapped
     - ``FAIL 7 macros at the places of the layout settings, wrong: u_tp_buffer.g_bank[0].u_sram.u_macro at
       (135.000, 1.104) FN, planned (135.000, 81.696) FN ...``
   * - window orientations
     - floorplan DEF, window 1 in N
     - ``FAIL window SRAM orientations ['N', 'N', 'N', 'FN'], planned R0 MY R0 MY``
   * - back-to-back pairs
     - floorplan DEF, window 1 1 um east
     - ``FAIL window SRAMs stand as two back-to-back pairs``
   * - pin channel
     - floorplan DEF, windows 2 and 3 3 um east
     - ``FAIL window pin channel 11.00 um``
   * - windows flush north
     - floorplan DEF, window 0 0.096 um south
     - ``FAIL window SRAMs flush north (gaps 0.120 0.024 0.024 0.024 um)``
   * - transpose column
     - floorplan DEF, bank 0 1 um east
     - ``FAIL transpose SRAMs face east (MY) in one column (x 136.000 and 135.000 um)``
   * - transpose facing east
     - floorplan DEF, bank 1 in N
     - ``FAIL transpose SRAMs face east (MY) in one column (x 135.000 and 135.000 um)``
   * - transpose flush
     - floorplan DEF, bank 1 0.096 um south
     - ``FAIL transpose SRAMs flush north (bank 1) and south (bank 0)``
   * - weighting SRAM
     - floorplan DEF, weighting SRAM 0.096 um north
     - ``FAIL weighting SRAM flush south with pins facing west``
   * - groups west to east
     - floorplan DEF, weighting SRAM at x 100.000
     - ``FAIL macro groups in order west to east: window, transpose, weighting``
   * - rule set by name
     - settings, ``layout_name cortes_mc_3x1``
     - ``FAIL no macro structure rules for layout cortes_mc_3x1``
   * - issue loop region
     - placed DEF, ``u_scheduler.bcast[0]$_SDFF_PP0_`` 5 um east
     - ``FAIL 441 placed cells of the issue loop (u_scheduler.*) inside the region 113.000 54.800 133.000
       74.800 um, bounding box 113.022 54.810 134.654 74.520 um, outside: 1 (u_scheduler.bcast[0]$_SDFF_PP0_)``
   * - issue loop region
     - settings, ``loop_registers {u_nothing.*}``
     - ``FAIL 0 placed cells of the issue loop (u_nothing.*) inside the region 113.000 54.800 133.000 74.800 um,
       bounding box none``

Not checked
-----------

- No 4.5:1 input was mutated. The outline and macro place rules run the same code for both layouts, and the
  4.5:1 structural rules are unchanged.
- The weighting SRAM rule failed on its height, not on its orientation. The scale mode of a group is checked
  for edge and order only, not for the stretched places. Pins are not checked to lie on tracks.
- Patterns are matched with Python's ``fnmatch``, which treats ``*``, ``?`` and ``[...]`` as Tcl's
  ``string match`` does but has no backslash escape. No pattern in the settings uses one.
- The issue loop rule takes every placed cell whose name matches, as the placement stage does when it fills
  the region. This includes the scheduler's combinational cells, so it is not limited to registers.
