CORTES-MC integration notes
===========================

CORTES-MC is a flat ASAP7 hard macro with seven SRAM macros inside, in two parts with the same function and ports.
The 4.5:1 part (``cortes_mc``) goes into the SoC with two decoder cores, one copy in each, between the reference cache to the north and reconstruction to the south, with the motion-vector unit to the west and the register ring and clock entry to the east.
The 2:1 derivative (``cortes_mc_2x1``) goes into the family's SoC with one decoder core, in a slot of about 2:1 with the same neighbours on the same sides; it is offered at 1.1 GHz only (section The 2:1 derivative).
Every section before that one describes the 4.5:1 part, and each holds for the derivative too unless that section says otherwise.
Its ports and their behaviour are specified in *CORTES-MC interface*, and its floorplan and clocking in *CORTES-MC specification*.
These notes give what the integrator needs to place and time the block from its views.
One layout serves both speed grades, with ``core_clk`` at 1.1 GHz or 1.2 GHz, so the same views fit the same slot, and only the func constraints differ by grade.

Figures that follow from the layout are collected in the section Figures of the current layout, each with the run that measured it.
They will move when the layout changes (lane count, clock structure), so the other sections give rules and budgets and refer to that table.

Outline and placement
---------------------

The die is 397.008 um wide and 88.560 um tall (35,159 um2), with its origin at the lower left corner.
The block is placed in R0. Its pin edges face their neighbours in that orientation only, and the abstract declares no symmetry.

==========  =============================================  ======  =====
Edge        Ports                                          Layer   Pins
==========  =============================================  ======  =====
North       ``ref_*``                                      M5      131
South       ``pred_*``                                     M5      139
West        ``cmd_*``                                      M4      98
East        ``ring_*``, clocks, resets, ``scan_*``         M4      58
==========  =============================================  ======  =====

Every signal pin is a 24 nm wide, 84 nm deep shape at the die edge on its layer's track.
The block's origin must stand on a multiple of 48 nm from the top's track origin, so that the M4 and M5 pins meet the top's tracks, and a multiple of 8.64 um keeps the M7 tracks and the rows as well.

The block routes its signals on M2 to M7 and uses M1 to M7 over its whole area, the macros included.
The abstract therefore obstructs M1 to M7 and the cuts V1 to V6 over the whole outline, so the SoC may route over the block on M8 and M9 only.
The SoC grid connects to the block's supply pins on M7 from above (section Power).

Clocks
------

============  ==========  ===========  ==========================================================
Clock         func        shift        Reaches
============  ==========  ===========  ==========================================================
``core_clk``  0.909 ns    10 ns        datapath, control, the seven SRAMs and the eight core chains; 0.8333 ns at 1.2 GHz
``ring_clk``  5.0 ns      10 ns        ring node, ring registers, ring side of the crossings, the ring chain
============  ==========  ===========  ==========================================================

Both clocks enter at the east edge.
They are asynchronous to each other. Every crossing between them lies inside the block, through two-flop synchronizers and four-phase handshakes, and each port belongs to one clock only.
At the top the two clocks can be declared asynchronous, and no path between them at the block's ports needs timing.

Each clock drives its own tree inside the block.
The core tree holds core-domain skew within 80 ps (73 ps for the 1.2 GHz grade), SRAM clock pins included, and every port register within 40 ps of the mean arrival of the core registers, at SS and at FF.
The insertion delay from each clock pin to the mean register is in the figures table.
The port budgets count from that mean arrival, so the integrator's tree must clock each neighbour's port registers at the block's clock pin arrival plus that insertion delay, as the budgets below assume.

Ports and budgets
-----------------

A budget is the time outside the block, counted from the mean clock arrival at the block's registers.
For an input, the neighbour's clock-to-output, logic and wire up to the block's pin must take at most the budget, and at least 0 ps, so that the block's hold needs no more than the clock arrival.
For an output, the neighbour's wire, logic and setup after the block's pin must take at most the budget, and the neighbour's hold requirement at the pin must be 0 ps or less.
The ready and valid that run against the data have the same budget as the data.

==================  ===================================  =====  ========  =========  ===========
Interface           Ports                                Clock  In func   In shift   Output load
==================  ===================================  =====  ========  =========  ===========
Commands            ``cmd_*``                            core   455 ps    3.0 ns     10 fF
Reference stream    ``ref_*``                            core   364 ps    3.0 ns     5 fF
Predictions         ``pred_*``                           core   410 ps    3.0 ns     5 fF
Register ring       ``ring_*``                           ring   2.0 ns    3.0 ns     5 fF
Test, core chains   ``scan_in[7:0]``, ``scan_out[7:0]``  core   455 ps    3.0 ns     5 fF
Test controls       ``scan_en``, ``scan_mode``           core   455 ps    constant
Test, ring chain    ``scan_in[8]``, ``scan_out[8]``      ring   455 ps    3.0 ns     5 fF
==================  ===================================  =====  ========  =========  ===========

The block was closed with every input driven by ``BUFx4_ASAP7_75t_R`` and the output loads above.

The budgets are the same picoseconds at both speed grades, because the neighbours and their wires stay.
The constraints for each mode (``cortes_mc_func_1g1.sdc`` and ``cortes_mc_func_1g2.sdc`` for func at 1.1 and 1.2 GHz, ``cortes_mc_shift.sdc`` in the views) state these budgets around the timing model.
They count from the clock pin instead of the mean register, by adding the arrival of the block's reference port register at the corner, which the file holds for SS, TT and FF.
The variable ``cortes_mc_corner`` selects the corner before the file is read (SS by default).
They drive the data inputs by ``BUFx4_ASAP7_75t_R`` but not the clock pins, which the integrator's tree drives, and they keep the block's 5% early and late derates, because the models are written without derates.

Timing models
-------------

There is one Liberty model for each mode and corner: ``cortes_mc_func_SS.lib`` to ``cortes_mc_shift_FF.lib``.
The two modes differ in their clocks, periods and case analysis (``scan_en`` and ``scan_mode`` at 0 in func and at 1 in shift).
Each model was written from the routed, extracted layout with one corner loaded, and without port drivers, so its arcs hold the block's own delays only.
Each model was read back in a wrapper under the constraints above and compared port by port with the flat block under its own constraints (*Hand-off views*, a run record).
On release 3.0 they agree within 15 ps at every port, and within 3 ps at most ports.
The widest differences are 13.5 ps less slack in the model on the setup of ``core_rst_n`` and 8.7 ps more on the setup of ``pred_tready`` at SS.
The command ports agree within 6 ps, because each port buffer stands at its pin and the long wire to the command logic lies inside the block.
The smallest port margins are the setup of the predictions at SS at 1.2 GHz (16.5 ps in the flat block, 25.2 ps in the model) and the hold of the ring inputs at FF (22.3 ps and 23.3 ps).

The kit ships one set of extraction rules, so each of the two SPEF files serves SS, TT and FF alike (section Timing the block flat).

Timing the block flat
---------------------

Sign-off times the flat block in OpenSTA, one mode and one corner per session, with propagated clocks and
with parasitics that OpenROAD extracts from the routed DEF.
The flow times the same layout in the router's own timer, with both corners in one session and with the
router's own extraction. The views carry both extractions: ``cortes_mc.spef`` is the router's, from which the
timing models are written, and ``cortes_mc_signoff.spef`` is OpenROAD's, the one that sign-off reads.
The settings below reproduce sign-off's figures exactly, and the tables show what each timer reads on the
release 3.0 layout and why the figures differ.

Settings that reproduce sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* One corner per session, as sign-off reads them.
* The kit's NLDM views of that corner for the LVT, RVT and SLVT cells (the SEQ, INVBUF, SIMPLE, AO and OA
  files) and the three SRAM views, which are typical only and serve every corner.
* The netlist ``cortes_mc.v`` linked as ``cortes_mc``. The final DEF read in ``openroad`` with the kit's LEF
  files serves as well (compared on release 2.2).
* ``cortes_mc_signoff.spef``, OpenROAD's extraction of the final DEF with the kit's ``rcx_patterns.rules``
  and the via resistances of the platform's ``setRC.tcl``, which the technology LEF does not carry
  (``scripts/extract_spef.tcl``, as below). One extraction serves SS, TT and FF.
* The parasitics are read before the constraints, so that the reference register of the port budgets is
  picked on extracted wires, and read again after them.
* The hand-off constraints of the grade (``cortes_mc_func_1g1.sdc`` or ``cortes_mc_func_1g2.sdc``) with
  ``cortes_mc_corner`` set to the session's corner, together with the four exceptions of the clock
  crossings (section CLOCK CROSSINGS of the block's ``cortes_mc_func.sdc``). The hand-off file describes the
  block from outside and leaves the crossings out, and without them the status and mode crossings are timed
  as ordinary paths (-555 ps of setup and -65.4 ps of hold).
  The block's own ``cortes_mc_func.sdc``, read with ``CORE_GRADE`` set and ``::clock_tree_built`` at 1, gives
  the same figures.
* Propagated clocks, which the hand-off file sets, and OpenSTA's default on-chip variation analysis with
  clock reconvergence pessimism removal. The 5% derates and the 10% SRAM derates come with the constraints.

The extraction that writes ``cortes_mc_signoff.spef``, in ``openroad``:

.. code-block:: tcl

   set platform $::env(FLOW_HOME)/platforms/asap7
   foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
                asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_SRAM_1x_220121a.lef
                fakeram_256x128.lef fakeram7_64x256.lef fakeram_256x64.lef} {
     read_lef $platform/lef/$lef
   }
   read_def final.def
   foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
     [[ord::get_db_tech] findLayer $layer] setResistance $ohms
   }
   extract_parasitics -ext_model_file $platform/rcx_patterns.rules
   write_spef cortes_mc_extracted.spef

The timing, in ``sta``, here at FF and 1.2 GHz:

.. code-block:: tcl

   set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
   set corner FF
   foreach vt {LVT RVT SLVT} {
     read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
     foreach group {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
       read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner].lib.gz
     }
   }
   foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
     read_liberty $lib_dir/$macro.lib
   }
   read_verilog cortes_mc.v
   link_design cortes_mc
   read_spef cortes_mc_extracted.spef
   set cortes_mc_corner $corner
   source cortes_mc_func_1g2.sdc
   set_max_delay -ignore_clock_latency 833.3 -from [get_clocks core_clk] -to [get_clocks ring_clk]
   set_max_delay -ignore_clock_latency 833.3 -from [get_clocks ring_clk] -to [get_clocks core_clk]
   set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
   set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
   read_spef cortes_mc_extracted.spef
   report_checks -path_delay min

At 1.1 GHz the crossing bound is 909 ps.
The SPEF written so equals sign-off's apart from its date line, and the session gives sign-off's worst path
and slack at both grades, at SS for setup and at FF for hold.

What each timer reads
~~~~~~~~~~~~~~~~~~~~~

The worst paths on the release 3.0 layout (the commit ``9ad89c7``), with the register names
without their ``$_`` suffixes:

=====  ==========================================================================================================
Path   Startpoint and endpoint
=====  ==========================================================================================================
S1     ``u_vside.u_filter.g_three.places_second[16]`` to ``u_vside.u_filter.g_lane[0].u_lane.second_sum[14]`` (D)
S2     ``u_vside.u_filter.g_three.places_second[16]`` to ``u_vside.u_filter.g_lane[0].u_lane.second_sum[17]`` (D)
S3     ``u_vside.u_filter.coef[65]`` to ``u_vside.u_filter.g_lane[0].u_lane.product[7][14]`` (D)
S4     ``u_vside.u_filter.g_lane[1].u_lane.product[1][1]`` to ``u_vside.u_filter.g_lane[1].u_lane.sum[20]`` (D)
H1     ``spare_c31_flop_core_0`` to ``u_weight.next_m0[2]`` (SI)
H2     ``u_vside.u_filter.coef[56]`` to ``u_vside.u_filter.coef[57]`` (SI)
=====  ==========================================================================================================

Setup is read at SS and hold at FF, in ps.

===============================================================  ===========  ===========  ==========  ==========
Timer and settings                                               Setup 1.1    Setup 1.2    Hold 1.1    Hold 1.2
===============================================================  ===========  ===========  ==========  ==========
Sign-off                                                         S1 +89.7     S1 +16.3     H1 +13.1    H1 +13.1
OpenSTA, settings above                                          S1 +89.7     S1 +16.3     H1 +13.1    H1 +13.1
OpenSTA, settings above with ``cortes_mc.spef``                  S2 +86.6     S2 +13.2     H2 +13.2    H2 +13.2
Router's timer, settings above with ``cortes_mc.spef``           S3 +69.2     S3 -4.2      H2 +13.2    H2 +13.2
Router's timer, settings above                                   S3 +73.2     S3 -0.2      H1 +13.1    H1 +13.1
Flow's final report (both corners, flow constraints, derates)    S4 +86.5     S4 +13.1     H2 +11.9    H2 +11.9
===============================================================  ===========  ===========  ==========  ==========

The flow builds the layout at 1.2 GHz and reports that grade, so its 1.1 GHz figures come from the final
stage's settings run again with ``CORE_GRADE`` at 1.1.
With ``cortes_mc.spef`` in place of ``cortes_mc_signoff.spef``, OpenSTA reads setup 3.1 ps worse than
sign-off and hold 0.1 ps better, so flat timing for sign-off's figures should read ``cortes_mc_signoff.spef``.

The flow against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

The flow must never read a better slack than sign-off, or it would stop repairing too early.
Setup is already read worse at every stage, because the router's extraction adds capacitance and its
placement estimates lengthen long wires.
Hold was read better: on a build of commit ``4dbc49f`` the estimates gave the worst port hold as +30 ps
after placement and +18 ps after global routing, where sign-off read +9.0 ps on the routed layout.
The flow therefore times hold with early data cells at 0.90 in place of the constraints' 0.95 at every stage,
and with early data wires at half their delay while the wires are estimated (``flow/corners.tcl``).
Each stage's settings, applied to the final layout of commit ``be7a699`` (the same flow before the SRAM
taps by arrival), read the worst hold at FF as follows, against sign-off's +12.6 ps:

======================  =========================  ======================
Stage settings          Without the flow derates   With them
======================  =========================  ======================
clock tree              +13.0 ps                   +11.7 ps
global route            +13.1 ps                   +11.3 ps
final, extracted        +13.1 ps                   +11.8 ps
======================  =========================  ======================

On that layout 174 of the 6,472 endpoints under 25 ps in sign-off still read up to 7.3 ps better at the tree
stage, 125 up to 5.1 ps at global route and 3 up to 2.4 ps at the final stage, so the rule holds for the
worst slack and not for every endpoint.
On the release layout the flow's final stage reads +13.1 ps of setup and +11.9 ps of hold at 1.2 GHz, where
sign-off reads +16.3 and +13.1 ps.

Why the figures differ
~~~~~~~~~~~~~~~~~~~~~~

On release 2.1 at 1.2 GHz the router's timer with the functional constraints alone read -3.7 ps of setup at
SS, where the flow's own constraints gave +20.8 ps and sign-off +26.2 ps.
The same layout, read in each combination, separates the causes:

=====================================  ====================  ====================  ===============================  ==========================
Timer                                  Parasitics            Constraints           ``u_vside`` product[7][17]       ``u_hside.horizon[1][5]``
=====================================  ====================  ====================  ===============================  ==========================
OpenSTA (sign-off)                     OpenROAD extraction   block                 +39.8                            +26.2
Router's timer, no multi-input term     OpenROAD extraction   block                 +39.8                            +26.2
Router's timer                         OpenROAD extraction   block                 +4.2                             +25.6
Router's timer                         router's extraction   block                 -3.7                             +20.8
Router's timer, no multi-input term     router's extraction   block                 +32.4                            +21.4
OpenSTA                                router's extraction   block                 +32.5                            +21.5
Router's timer, both corners           router's extraction   flow                  +31.8                            +20.8
=====================================  ====================  ====================  ===============================  ==========================

* The router's timer adds a multi-input switching delay where inputs of one gate carry the same signal.
  OpenSTA has no such term.
  With ``scan_en`` held at 0 by case analysis, as in the block's constraints, it adds this term along the
  filter's product cones (3.6 ps on one AO21 arc of the -3.7 ps path, and 35.6 ps over the whole path).
  With ``scan_en`` free, as in the flow's constraints, it does not add it there, which is why the flow read
  +20.8 ps on another path. With the term switched off and sign-off's parasitics the router's timer gives
  sign-off's figures exactly, on release 2.1 and on release 3.0 (S1 +16.3 ps at 1.2 GHz).
* The router's extraction puts 8.4% more capacitance and 1.8% less resistance on the nets than OpenROAD's
  extraction of the same DEF with the via resistances (74.7 against 68.9 pF over 57,854 nets of release 2.2).
  That costs setup 4.7 ps on the ``horizon`` path and 7.3 ps on the product path. Hold moves either way at
  single ends, by up to 3 ps where sign-off reads less than 20 ps and up to 9 ps elsewhere.
* Clock reconvergence pessimism removal, the derates, the SRAM derates, the port budgets' SDC procedure and the
  propagated clocks agree between the timers, since the settings above give sign-off's figures to 0.1 ps.
  Sign-off reads a copy of the kit's sequential views in which the clock gates' falling arc from CLK to GCLK
  has no condition, and the kit's own views give the same worst paths and slacks.
* The flow reads its constraints before any parasitics exist and with both corners loaded, so its reference
  register for the port budgets is picked on timing without wires, where sign-off picks one for each corner
  on extracted wires. On the layout of ``4dbc49f`` that moved the worst port hold (``ring_in_data[8]``) by
  0.7 ps, to the flow's disadvantage.

Resets
------

Both resets are active low, assert asynchronously at any time and release in any order.
The block synchronizes each release in its own domain, so no sequencing is needed outside.

============  ===========================  =======
Reset         Minimum low time             Example
============  ===========================  =======
core_rst_n    24 ``core_clk`` cycles       21.8 ns
ring_rst_n    8 ``ring_clk`` cycles        40 ns
============  ===========================  =======

A core reset alone clears the whole core, its queued commands, windows, blocks and counters included.
Transfers may still complete on the first three ``core_clk`` edges after ``core_rst_n`` falls. After that ``cmd_ready``, ``ref_tready`` and ``pred_tvalid`` stay 0 until the core is ready again.
The reference cache, the motion-vector unit and reconstruction must discard every transfer in flight with the block on a core reset, such as a window half sent, a command waiting at the port or a block half received, and must treat every transfer of the three ports from the fall of ``core_rst_n`` on as void.
After the release the core asks the ring for its mode set and is ready within 24 ring cycles of the rise of ``core_rst_n``, or of ``ring_rst_n`` if that rises later.
The ring keeps running through a core reset.

A ring reset alone returns the ring registers to their defaults (MODE to HEVC, 8 bits) and loses the frames on the ring, but the core keeps running.
``ring_out_valid`` is 0 after the third ``ring_clk`` edge after ``ring_rst_n`` falls until the node forwards its first frame after the reset.
Frames whose header arrives on one of the first four ``ring_clk`` edges after the release are lost too, those on the fifth and sixth edge may be lost or answered, and later ones are answered (*CORTES-MC interface*, section Ring reset).

Each reset input is bounded by one core period (909 ps, or 833.3 ps at 1.2 GHz and in shift mode) from the pin to its synchronizer, and has no hold requirement.

Window framing errors
---------------------

Release 1.2 adds the read-only register WINDOW_ERROR_COUNT at ring address 0x06 (*CORTES-MC interface*, section Registers).
It counts the reference windows whose beat count differs from their geometry, so a reference cache that frames a window wrongly shows up in firmware.
From release 2.2 the count holds at 0xFFFF, as ERROR_COUNT does, and releases 1.2 to 2.1 wrap both counters to 0x0000.
The block stays as before on such a window: the predictions of that block are undefined, the block still sends its beat count with its tag and ``pred_tlast``, and the next window is framed normally.
Firmware that sees the count rise should treat the predictions since its last read as suspect.
The count is cleared by a core reset and kept through a ring reset, and it reaches the ring in the same status copy as the other counters.
Release 1.1 reads 0 at this address, as at any unknown address.

Power
-----

The supply pins are the M7 straps, 19 of VDD and 19 of VSS, each 0.544 um wide and running from 1.071 um to 87.489 um above the bottom edge.
VDD straps lie at x = 3.896 um + 21.6 um k and VSS straps at x = 2.808 um + 21.6 um k, for k from 0 to 18.
The SoC grid connects to every strap from M8 by via arrays.

The block's static drop was measured with the SoC grid reaching each strap at two points, 22.32 um and 67.04 um above the bottom edge, which is where two horizontal SoC straps would cross the block.
The SoC grid must reach every strap at least at those two heights, and more via points only lower the drop.
The limit is 3% per rail, counting 3 mW for each active SRAM at 1.1 GHz and 3.3 mW at 1.2 GHz.
The drop of the SoC grid above the straps adds to the block's and is the integrator's to budget.
The measured drop and the workload power are in the figures table.

Test
----

All flops but those of the two reset synchronizers are scan flops, in nine chains.

======  ============  ===================================  =======================
Chains  Clock         Ports                                Length
======  ============  ===================================  =======================
0 to 7  ``core_clk``  ``scan_in[7:0]``, ``scan_out[7:0]``  see the figures table
8       ``ring_clk``  ``scan_in[8]``, ``scan_out[8]``      see the figures table
======  ============  ===================================  =======================

=========  ===========  =============  ==============================================================
Mode       ``scan_en``  ``scan_mode``  Notes
=========  ===========  =============  ==============================================================
func       0            0              ``scan_out`` reads 0, as in the RTL
shift      1            1              both clocks at 100 MHz; ``scan_en`` also opens the clock gates
=========  ===========  =============  ==============================================================

Each chain's last flop reaches its ``scan_out`` through an AND with ``scan_mode``.
The core chains and the ring chain are separate, so each shifts on its own clock.

Metal-only changes
------------------

The layout holds 778 spare cells in 41 clusters for changes in the metal and via layers alone, and every standard cell lies within 25 um of a cluster.
``cortes_mc_spares.txt`` among the views lists every spare with its kind, cell, place, cluster and tie nets (section *Spare cells* of the specification gives the mix).
A change can neither resize a cell nor swap its threshold, and a spare gate 25 um from its cone costs 75 to 80 ps at SS, more where its wire has to cross an SRAM wall on M6.
The table gives the worst setup slack at SS into the cells of each unit on the 3.2 layout, and the grade at which a change with one spare gate in such a cone would be signed off.
A path away from the worst one has more room, and its own slack decides.

==============  ==============  ==============  =================================
Unit            Slack, 1.1 GHz  Slack, 1.2 GHz  A one-gate change signs off at
==============  ==============  ==============  =================================
Command         +133.5 ps       +60.1 ps        1.1 GHz
Window buffer   +120.8 ps       +47.4 ps        1.1 GHz
H side          +102.2 ps       +28.8 ps        1.1 GHz
Scheduler       +143.3 ps       +69.9 ps        1.1 GHz
Transpose       +158.4 ps       +85.0 ps        both grades
V side          +94.5 ps        +21.1 ps        1.1 GHz
Weighting       +83.8 ps        +10.4 ps        1.1 GHz
Output packer   +100.1 ps       +26.7 ps        1.1 GHz
Core registers  +188.4 ps       +115.0 ps       both grades
Ring registers  +698.9 ps       +623.2 ps       both grades
==============  ==============  ==============  =================================

The figures come from ``make unit-slack`` on the release 3.2 layout (commit ``d928f4f``), timed with the router's extraction.
A change in the lanes, the scheduler, the weighting, the packer, the command intake or the window buffer is therefore signed off for the 1.1 GHz part, and for the 1.2 GHz part only if its own paths keep their slack.

A metal-only change is made on the final database of the release:

* read the final database and its SPEF, connect the chosen spares and lift their inputs off the tie nets, and leave every other cell, the fill and the tie cells where they are;
* destroy the wires of the nets whose pins changed, route them with the global and detailed router in incremental mode, and hold every other wire by making it special in a scratch session, so that only the changed nets get new shapes;
* write the DEF and GDS, and run sign-off at the grade the change is for, with a ``[frozen]`` table whose ``keep`` holds ``base_layers`` against the released layout, together with the equivalence check against the changed RTL, the scan shift simulation and the floorplan check.

Release 2.2 ran this procedure for its saturating error counters (``flow/metal_eco.tcl``, ``make eco-layout``):
six spares of cluster c32, 17 nets routed again, no other net touched, 13 metal and via masks changed and no
base layer, signed off at both grades (``runs/eco_2_2.rst``). The spare listing of release 2.2 marks each spare
as used or free.

Estimates
---------

The SRAM timing views are typical only, and the block's analysis derates them by 10%.
Every figure that rests on them is an estimate: the block's internal setup and hold around the SRAMs, the minimum period in the core models, the SRAMs' 3 mW each (3.3 mW at 1.2 GHz) in the drop analysis, and the macro share of the workload power (30.4 mW of 55.5 mW at 1.2 GHz on the 3.0 layout, of which 23.1 mW are the 3.3 mW counted for each SRAM).
No port path passes through an SRAM, because every SRAM input comes from a register and every output is registered next to the macro, so the port timing of the models does not rest on those views.

Views
-----

``make views`` builds the views from the final layout into one folder and lists them with their sizes in ``views.txt``.

==========================  ====================================================================
File                        Contents
==========================  ====================================================================
``cortes_mc.gds``           the whole block with fill; the seven SRAM cells are empty
``cortes_mc.lef``           abstract: size, signal pins, M7 supply pins, obstructions by layer
``cortes_mc_MODE_C.lib``    timing model of mode func or shift at corner SS, TT or FF, for both grades
``cortes_mc.v``             gate-level netlist with the scan chains stitched, without fill and tap cells
``cortes_mc.spef``          the router's extraction of the routed layout, for every corner
``cortes_mc_signoff.spef``  OpenROAD's extraction of the same layout, which sign-off times
``cortes_mc_func_1gN.sdc``  constraints around the block in func mode at 1.1 GHz (1g1) or 1.2 GHz (1g2)
``cortes_mc_shift.sdc``     constraints around the block in shift mode, the same at both grades
``cortes_mc_spares.txt``    every spare cell with its kind, cell, place, cluster, use and connections
==========================  ====================================================================

The GDS leaves each SRAM as an empty cell named after its macro (``fakeram_256x128``, ``fakeram7_64x256``, ``fakeram_256x64``), because the kit's memories ship no layout.
Each placement of such a cell carries its instance name as GDS property 1 (``u_window_buffer.g_sram[0].u_sram.u_macro`` and so on), and the integrator merges each memory's own layout into the cell of its name.

Releases
--------

Each release builds from its commit with ``make signoff`` in a clean checkout.
The 4.5:1 part's outline, pins and abstract LEF have not changed since release 1.0's pins were frozen in 1.1.

=========  ===========  ==========================================================================================
Release    Commit       Contents
=========  ===========  ==========================================================================================
3.2        ``d928f4f``  new base layers for both parts: VP9's own eight-tap kernels, AV1's weights unsigned, the
                        mode set after a core reset, CMD_COUNT of a waiting command and core not ready in the RTL
3.1        ``7e48cf2``  the 2:1 derivative ``cortes_mc_2x1`` at 1.1 GHz, from 3.0's RTL and netlist in an outline of
                        its own; 3.0's layout rebuilt unchanged (section The 2:1 derivative)
3.0        ``9ad89c7``  new base layers for the same slot: the saturating counters in the RTL, the ring reset
                        stated cycle by cycle, SRAM clock taps chosen by arrival, hold repaired on the routed
                        layout, and the flow's timer held to sign-off's
2.2        ``786a6ab``  metal-only change of 2.1: ERROR_COUNT and WINDOW_ERROR_COUNT hold at 0xFFFF, made with six
                        spares of one cluster, 13 metal and via masks and no base layer (record *Release 2.2*)
2.1        ``211bc59``  tape-out revision with 778 spare cells in 41 clusters and scan chains ordered by clock gate
2.0        ``181d496``  the 1.2 GHz grade on the same layout as 1.1 GHz, with 1.2's function in the RTL
1.2        ``da88030``  functional ECO of 1.1: the window framing check and WINDOW_ERROR_COUNT
1.1        ``babdfbe``  power and area recovery, pins frozen
1.0        ``72c03dd``  first release
=========  ===========  ==========================================================================================

Release 2.2 rebuilds 2.1's layout from that commit's RTL, checks it against 2.1's final DEF digest, applies its
patches to a copy and makes the change in metal alone. Releases before 2.0 were signed off against the lock of
their time, so a clean checkout of one of them with today's limits beside it fails only the lock check, on the
files that changed since (the bench, the width and height goals and the 1.2 GHz limits).

The 2:1 derivative
------------------

``cortes_mc_2x1`` is the 4.5:1 part's RTL and netlist in a layout of its own (since release 3.1), offered at 1.1 GHz.
Its ports and their behaviour, clocks, port budgets, resets, test modes, chains and ports of the chains are the 4.5:1 part's (sections Clocks to Test), and its top module is ``cortes_mc``.
The block is built like the 4.5:1 part, for the 1.2 GHz grade's constraints, and signed off at 1.1 GHz only.

View sets
~~~~~~~~~

===========================  ================================  ======================================  ==========================
Part                         Views                             Built by                                Final DEF digest
===========================  ================================  ======================================  ==========================
4.5:1, 1.1 and 1.2 GHz       ``build/cortes_mc/views``         ``make views``                          ``eco/release_3_2.txt``
2:1, 1.1 GHz                 ``build/cortes_mc_2x1/views``     ``make LAYOUT=cortes_mc_2x1 views``     ``eco/release_3_2_2x1.txt``
===========================  ================================  ======================================  ==========================

Both sets hold the files of section Views under the same names, so they must be kept apart by folder: the abstracts, GDS, netlists, models, SPEF files and spare listings differ.
The derivative's set has one func constraint file, ``cortes_mc_func_1g1.sdc``, and ``cortes_mc_shift.sdc``.

Outline, pins and supply
~~~~~~~~~~~~~~~~~~~~~~~~

The die is 259.254 um wide and 129.600 um tall (33,599 um2), with its origin at the lower left corner and the block placed in R0.
Pin shapes, layers, the track and origin rules of section Outline and placement, the routing layers and the obstructions are the 4.5:1 part's.
Each interface keeps release 3.0's order along its edge, as an ordered group over the logic that it serves:

==========  =============================================  ======  =====  ===========================================
Edge        Ports                                          Layer   Pins   Pin centres along the edge (um)
==========  =============================================  ======  =====  ===========================================
North       ``ref_*``                                      M5      131    x 4.332 to 87.660, over the window SRAMs
South       ``pred_*``                                     M5      139    x 177.708 to 233.820, over the output logic
West        ``cmd_*``                                      M4      98     y 2.220 to 41.772, beside the command intake
East        ``ring_*``, clocks, resets, ``scan_*``         M4      58     y 2.604 to 127.068; ``core_clk`` at 35.196,
                                                                          ``ring_clk`` at 13.644, the ring data at
                                                                          9.132 to 20.604
==========  =============================================  ======  =====  ===========================================

The derivative's views list every pin with its place (the abstract LEF), and the floorplan stage writes the same list as ``pins.tcl`` in its build folder.

The supply pins are twelve VDD and twelve VSS M7 straps, 0.544 um wide, running from 1.071 um to 128.529 um above the bottom edge.
VDD straps lie at x = 3.896 um + 21.6 um k and VSS straps at x = 2.808 um + 21.6 um k, for k from 0 to 11.
The block's static drop was measured with the SoC grid reaching each strap at 32.4 um and 97.2 um above the bottom edge, and the SoC grid must reach every strap at least at those two heights.

Metal-only changes on the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative holds 646 spare cells in 33 clusters (0.98% of the placed cell area) in the same mix as the 4.5:1 part, every standard cell within 25 um of a cluster.
Its listing is ``cortes_mc_spares.txt`` among its views, and ``runs/spares_listing_2x1.txt`` in the repository.
A change follows section Metal-only changes with ``LAYOUT=cortes_mc_2x1`` on every make target, starting from the layout whose final DEF has the digest of ``eco/release_3_2_2x1.txt``.
Being built for the 1.2 GHz grade's constraints, it keeps about as much setup room at 1.1 GHz as the 4.5:1 part.
The worst setup slack at SS into each unit's cells (``make LAYOUT=cortes_mc_2x1 unit-slack`` on the release 3.2 layout, router's extraction) leaves room for a one-gate change in every unit:

==============  ===============  ===============
Unit            2:1, 1.1 GHz     4.5:1, 1.1 GHz
==============  ===============  ===============
Command         +162.0 ps        +133.5 ps
Window buffer   +115.5 ps        +120.8 ps
H side          +90.3 ps         +102.2 ps
Scheduler       +124.0 ps        +143.3 ps
Transpose       +198.8 ps        +158.4 ps
V side          +89.9 ps         +94.5 ps
Weighting       +90.9 ps         +83.8 ps
Output packer   +96.3 ps         +100.1 ps
Core registers  +194.7 ps        +188.4 ps
Ring registers  +705.6 ps        +698.9 ps
==============  ===============  ===============

Figures of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The layout is release 3.2's, built by the release run of commit ``d928f4f`` (record *Release 3.2*); "sign-off" is the whole sign-off run of ``cortes_mc_2x1`` on it, "skew script" and "chain report" as below.

==========================================================  ==========================================  ============
Figure                                                      Value                                       Run
==========================================================  ==========================================  ============
``core_clk`` insertion to the mean register, SS / FF        275.7 / 164.4 ps                            skew script
``core_clk`` earliest and latest sink, SS                   241.9 and 286.2 ps                          skew script
``core_clk`` earliest and latest sink, FF                   135.7 and 170.2 ps                          skew script
core-domain skew with the SRAM clock pins, SS / FF          44.3 / 34.5 ps (target 80 ps)               skew script
core-domain skew without them, SS / FF                      21.7 / 10.5 ps                              skew script
SRAM clocks from their target offset, SS / FF               -8.0 to +4.8 / -6.3 to +7.9 ps (10 ps)      skew script
port registers from the core mean, SS / FF                  11.2 / 4.0 ps (target 40 ps)                skew script
setup slack, func, SS, at 1.1 GHz                           +95.7 ps                                    sign-off
hold slack, func and shift, FF                              +12.8 ps                                    sign-off
port slack and model accuracy by interface                  within 8.9 ps of the flat block             views
static IR drop per rail                                     2.04% (limit 3%)                            sign-off
power on the bench workload                                 52.21 mW                                    sign-off
chain lengths, ``scan_in[7:0]``                             1,581 and 1,582 flops, spares included      chain report
chain length, ``scan_in[8]``                                157 flops                                   chain report
==========================================================  ==========================================  ============

Figures of the current layout
-----------------------------

The layout is release 3.2's, built by the release run of commit ``d928f4f`` (record *Release 3.2*).
"Sign-off" is the whole sign-off run of each grade on it, "skew script" and "chain report" the project's skew
script and the stitching report of the same build, and "views" ``make check-views`` on the same layout.
The outline, the pins and the abstract LEF are those of release 1.2, and so those of every release since 1.0.

==========================================================  ==========================================  ============
Figure                                                      Value                                       Run
==========================================================  ==========================================  ============
``core_clk`` insertion to the mean register, SS / FF        277.9 / 169.8 ps                            skew script
``core_clk`` earliest and latest sink, SS                   245.2 and 291.9 ps                          skew script
``core_clk`` earliest and latest sink, FF                   145.5 and 178.5 ps                          skew script
``ring_clk`` arrival at the registers, SS / TT / FF         133.3 / 101.3 / 83.6 ps                     sign-off
core-domain skew with the SRAM clock pins, SS / FF          46.6 / 32.9 ps (target 80 ps, 73 at 1.2)    skew script
core-domain skew without them, SS / FF                      26.0 / 14.6 ps                              skew script
SRAM clocks from their target offset, SS / FF               -2.3 to +6.6 / -2.2 to +3.6 ps (10 ps)      skew script
port registers from the core mean, SS / FF                  12.1 / 4.8 ps (target 40 ps)                skew script
setup slack, func, SS, at 1.1 and 1.2 GHz                   +88.6 ps and +15.2 ps                       sign-off
hold slack, func and shift, FF                              +13.2 ps                                    sign-off
port slack and model accuracy by interface                  within 6.6 ps of the flat block             views
static IR drop per rail, 1.1 and 1.2 GHz                    1.34% and 1.46% (limit 3%)                  sign-off
power on the bench workload, 1.1 and 1.2 GHz                50.9 and 55.6 mW                            sign-off
chain lengths, ``scan_in[7:0]``                             1,583 and 1,584 flops, spares included      chain report
chain length, ``scan_in[8]``                                157 flops, one spare included               chain report
==========================================================  ==========================================  ============

The earliest sink is the weighting SRAM's clock pin, which the taps place about 25 ps ahead of its write
registers on purpose (*CORTES-MC specification*, section SRAM clock taps). Sign-off's ``ring_clk`` arrival and
its own figure of the core mean (281.9 ps at SS) count the ``BUFx4_ASAP7_75t_R`` that its constraints put in
front of the clock pin, and are timed by another timer than the skew script.
