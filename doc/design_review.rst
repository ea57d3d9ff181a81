CORTES-MC design review
=======================

The plan was reviewed before design work by working concrete cases through it, a second review added four cases, a review of the three-lane design added five, a review of the power and area recovery (SRAM clock gates, inferred clock gates and the SRAM clock taps) added seven, a review of the window framing check of release 1.2, which read only the requirements and the changed specification, added seven, a review of the 1.2 GHz grade's limits, made before they were fixed, added four, release 2.1's spare cells and scan order had a review of the plan (five cases) and one by a reviewer who read only the requirements and the changed plan (eleven cases), the plan of release 2.2's metal-only change had a review against 2.1's RTL, spare listing and sign-off configuration (three cases), the plan of revision 3.0 had a review by one reviewer against release 2.2's RTL, bench and records (three cases), and the plan of the 2:1 derivative had a review by one reviewer who read the requirements and the derivative's plan, with the earlier sections as the built background, and checked the macro sizes against the kit's views (four cases).
The speed grade changed no part of the architecture (pipeline depth, issue loop, floorplan and clock structure are release 1.2's), so its plan had no review beyond that of its limits.
Each row gives the failing case, its severity, the fix, and the testbench run or flow check that covers it.
The fixes are part of *CORTES-MC specification* and *CORTES-MC interface*.

.. list-table::
   :header-rows: 1
   :widths: 8 34 7 31 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Back-to-back 16x16 bi-predicted HEVC blocks fill bank A with 48 tiles. The next pass does not fit, bank B is empty, and an immediate swap let the V side read the last L1 lines 10 to 20 cycles before they were written.
     - High
     - The V side starts a bank only after its written flag has returned, the write side moves only to a drained bank, and tiles return to the bank they were charged to.
     - workload, standards
   * - O2
     - HEVC 8-bit bi-prediction at fraction 2 on both axes, with 255 wherever the row and column taps share a sign, gives an L0 value of 33,150, beyond a signed 16-bit word (33,247 at 10 bits, 36,956 for AV1 sharp at 10 bits).
     - High
     - HEVC and AV1 store the L0 value less 8,192, and the weighting adds it back.
     - directed
   * - O3
     - The V side finishes row 0 of the last strip of a 16x16 sub-block at cycle 48, so a raster output order needed a store of about 3,000 bits.
     - High
     - The prediction stream carries the V order, two rows of one 4-column strip a beat.
     - directed, sizes
   * - O4
     - At 6 lanes the 10-bit reference stream needs 138 beats against 127. At 5 lanes the H side needs 148 of 152 cycles, 2 per pass switch.
     - Medium
     - ``LANES`` is 3 or 4, set by the first placed cell count.
     - workload
   * - O5
     - At the switch from L0 to L1 the first L1 reads of the weighting SRAM (from cycle s + 62) meet the last L0 writes (s + 62 to s + 64).
     - Low
     - Three idle V cycles between the passes, 131 port cycles per 16x16 sub-block, and a wrapper assertion.
     - workload, standards
   * - L1
     - With ``pred_tready`` low the packer's clock gate is closed, a core reset never reaches its flops, and after release it offers a stale beat and shifts every later one.
     - High
     - Each clock gate's enable includes the local reset, the minimum reset counts one gated edge, and the flops behind ``pred_tvalid``, ``cmd_ready`` and ``ref_tready`` run on the ungated clock.
     - core_reset, backpressure
   * - L2
     - A core reset alone returned the core's modes to their defaults while the ring still read the programmed value, and a ring reset alone left the old modes in the core. Six core cycles could pass unseen by the ring clock.
     - High
     - Each side reloads the whole set on leaving reset, modes apply at command accept, and each minimum reset covers three periods of the other clock.
     - core_reset, ring_reset, both_resets, reset_sweep
   * - L3
     - Back-to-back 16x16 uni-predicted blocks: an idle swap sent the later tiles of a pass charged to bank A into bank B, and a second swap sent its last two lines back to A.
     - High
     - The issue decision picks and charges the bank of each pass, and banks change only between passes.
     - sizes, standards
   * - L4
     - The 8x6 and 6x8 HEVC 4:2:0 chroma blocks of an asymmetric 16x16 split were refused, because sides had to be multiples of 4.
     - High
     - Even sides are legal, and a side of 6 uses a half-used tile column.
     - directed, sizes
   * - L5
     - Releasing a ring reset on the data word of a frame made the node take it as a header and corrupt a downstream write for the rest of the burst.
     - Medium
     - An idle cycle between frames, only two-word runs taken, an idle cycle required after reset, and frames during a ring reset lost.
     - ring, ring_reset
   * - B1
     - The 84 um SRAMs fix a core of 312 rows. At 53% with about 6,500 um2 of cells the outline is about 4.2:1, and 4.5:1 needs about 7,500 um2.
     - Medium
     - The 53% utilization binds, the core is 312 rows unless 4.5:1 gives more, "about 4.5:1" is read as 4.05 to 4.95, and the measured ratio is reported.
     - ``scripts/check_floorplan.py`` on the first floorplan from the measured area
   * - B2
     - With a centre-fed spine the command, window and output registers at its ends arrive about 51 ps from the mean, beyond the port bar of 45 ps, while total skew meets 80 ps.
     - Medium
     - A second clock target puts every port register within 40 ps of the mean at SS and FF, and the spine ends are tapped early.
     - Sign-off's clock check and ``scripts/clock_skew.tcl`` on the first clock tree
   * - B3
     - The SRAMs leave 0.24 um above them, less than one row, so a channel between two macros had supply only from M5 straps that happened to land in it.
     - Medium
     - A VDD and VSS M5 strap pair, found by query, in each channel walled by macros, with channels of about 8 um.
     - ``check_power_grid`` in the floorplan stage, and sign-off's power grid check
   * - B4
     - The typical-only SRAM views put 50 ps of hold on every SRAM input at FF, about 15 ps beyond a scan flop's clock-to-output.
     - Low
     - One hold buffer per SRAM input (1,154) is counted in the channel widths and the cell estimate.
     - The FF hold report after the clock tree, with the number of hold cells inserted
   * - Second review, case 1
     - A lone uni-predicted 16x16 HEVC luma block, sent into two empty banks at the end of a picture, takes 24 of the 64 tiles of the write bank. With the write side moving only when a later pass did not fit, the bank never reached the V side and the block was never predicted. A stream of H.264 chroma passes of one or two tiles stopped the same way once it held all four V credits.
     - High
     - Fixed by the bank move rule. The write side also moves when the other bank is drained and the write bank holds at least one pass.
     - directed
   * - Second review, case 2
     - The 4:2:0 chroma of legal luma blocks can have a side of 2 (8x2 under a 16x4 HEVC partition, 4x2 and 2x4 under 8x4 and 4x8, 2x2 under an H.264 4x4 partition). A 4x4 minimum for chroma refused them, so the decoder got no chroma prediction for these blocks.
     - High
     - Fixed in the specification. Chroma sides from 2 to 64 are legal, a side of 2 fills half of its tile column, and its output beats are defined.
     - directed, sizes, illegal
   * - Second review, case 3
     - The ring holds modes other than the defaults and the core alone is reset with a command waiting at the port. Nothing kept ``cmd_ready`` low after the release, so the command could be accepted with the core's reset modes before the mode set requested from the ring had arrived.
     - High
     - Fixed by holding ``cmd_ready`` low after a core reset until the requested mode set has arrived. That set applies to the first command.
     - core_reset, both_resets
   * - Second review, case 4
     - A core reset comes after 30 of the 69 beats of a 10-bit 16x16 window. No rule said who drops the other 39, and if the reference cache sent them after the reset, the block would take them as the first window of the next command and every later window would go to the wrong pass.
     - High
     - Settled in the specification. On a core reset the reference cache, the motion-vector unit and reconstruction discard every transfer in flight, and the first reference beat accepted after the reset starts the first window of the first command accepted after it.
     - core_reset
   * - Three lanes, case 1
     - A 6x8 HEVC chroma pass at 10 bits ends with a group that ends two chunks, and a 2x8 pass follows. The staging argument covered only the cycles inside a pass, so a chunk of the next pass might end while one still waits in the single holding register.
     - High as raised
     - No chunk is lost. The next pass's first row starts against its own beats per row, so its first group comes one cycle later at the earliest and ends no chunk, and a side-2 pass starts with an empty job. The specification now states the pass switch, and the holding register asserts that it never overflows.
     - directed, part chroma_switch
   * - Three lanes, case 2
     - A 16x16 luma row with 6 groups at 10 bits needs a lane count of 3 + 6 - 1 = 8, which a 3-bit counter wraps to 0, so the next row would start 3 cycles early and overlap the lanes.
     - Medium
     - The lane count is 4 bits wide at 3 lanes, and the row sequencer asserts that a job never starts while the previous one runs.
     - workload at 3 lanes
   * - Three lanes, case 3
     - At 3 lanes the estimated cell area leaves the frozen core at about 51% starting utilization, against 53%.
     - Medium
     - Choosing 3 lanes reopens the RTL freeze, and the outline is recomputed from the measured area at 53% under the locked die area.
     - ``scripts/check_floorplan.py`` on the floorplan of the 3-lane freeze
   * - Three lanes, case 4
     - The large-block figure of 180.9 cycles lay below the 184 cycles of the H lanes, so the measurement window held a transient, and the testbench printed the lane count as a literal 4.
     - Medium
     - A figure below the floor of its binding resource fails the run, and the testbench measures away from the start and the end of the stream and prints the lane count of the build.
     - workload
   * - Three lanes, case 5
     - If a chunk carried one plane a cycle, H.264 16x16 luma at 3 lanes would need 1.5 staging writes a cycle.
     - Low
     - A chunk carries both planes of one tile row, as the staging input does at 4 lanes.
     - standards at 3 lanes
   * - Recovery, case 1
     - Synthesis gates every enable shared by four or more bits, so the issue decision and the loads qualified by ``cmd_valid`` (455 ps input delay) and ``ref_tvalid`` (364 ps) become gate enables, timed against a clock pin that arrives earlier by the gate's delay. The change stated no cost on the path that sets the clock, nor the 40 ps port-register target for registers behind gates.
     - Medium
     - No exemption beyond the three ready and valid flops. The cost is measured: the gated layout meets setup at SS, and the gates' enables are timed as clock-gating checks by the flow and by sign-off. The specification states the lost lead.
     - sign-off slack and clocks, ``make clock-skew`` (port registers from the mean)
   * - Recovery, case 2
     - Fed one level above the leaves, the SRAM arrives at that net plus its buffer plus its gate, against the leaf buffer for the registers, so its lead depends on the gate's delay. A latch and AND gate driving the macro pin can be slower than a leaf buffer, and then hold at all 1,154 SRAM inputs gets worse.
     - Medium, seen
     - Seen in a trial: the ICGx1 left where the placer put it had a 309 ps slew at SS, the SRAMs were clocked 120 ps after the registers and the skew was 127.8 ps. The gate is now an ICGx4 placed at the macro's clock pin and fed two levels above the leaves. The specification no longer claims a lead.
     - ``make clock-skew`` (SRAM clock pins counted), sign-off hold at FF and clock-pin slew
   * - Recovery, case 3
     - The SRAM taps are added to upper clock nets after the tree is balanced, which shifts whole subtrees, and nothing balances again.
     - Low
     - No rebalance. The skew with the SRAM pins counted is measured on the routed layout.
     - ``make clock-skew``, sign-off clocks
   * - Recovery, case 4
     - A 4-bit register loaded under ``if (en)`` has the next state ``en ? d : q`` in the RTL and ``d`` at its data pin in the netlist, so a check of data-pin functions fails on every inferred gate unless the checker takes the gate as a load enable.
     - Medium
     - The equivalence job reads synthesis's hints for the gates, with ``scan_en`` held at 0. It proves the gated netlist equal to the RTL and reports a difference on a netlist whose inferred gate had its enable tied low.
     - ``make equivalence``, ``make equivalence-placed`` in CI, sign-off equiv and rtl
   * - Recovery, case 5
     - From the specification's cycle counts, the weighting SRAM is busy in 63 to 71% of cycles, not 58%, so its power saving is overstated.
     - Low
     - The duties are those of the testbench's sustained workload, read from sign-off's activity, and the specification now says so. Power figures that rest on the SRAM views are estimates.
     - sign-off power
   * - Recovery, case 6
     - The reset reaches the chip-enable registers on the third core edge, so an SRAM can still see edges at the start of a reset, and at power-up its chip enable is unknown.
     - Low
     - The wording now says from the third core edge of a reset on. No function depends on SRAM contents across a reset.
     - xprop and xprop-placed (control outputs known after reset)
   * - Recovery, case 7
     - An ICGx1 for a 128-bit or 256-bit group would drive every clock pin of the group, breaking slew, capacitance and fanout, unless the tree builder buffers below it.
     - Low
     - The tree builder buffers every gated net, and the specification says so.
     - sign-off electrical and clocks
   * - Window check, case 1
     - The latched geometry had no ``bi``, so the position would step after every window. A correct 24x8 bi-predicted HEVC luma block at 10 bits (windows of 45, 45, 30 and 30 beats) would then count twice.
     - Medium
     - ``bi`` is latched with the geometry, and the position steps on the L1 window's ``ref_tlast`` when bi-predicted.
     - directed, part ``window_framing`` (24x24 bi-predicted blocks)
   * - Window check, case 2
     - Both read ports of the command queue pop, and the plan did not say which one loads the check or when the position steps. An 8x8 block followed by a 16x16 block would judge a correct window against the wrong geometry if the next command were latched while the previous window streams.
     - Medium
     - The window sequencer's pop loads the check, which happens only while the sequencer is idle, after the previous block's last ``ref_tlast``, and the position steps on the ``ref_tlast`` edge. The check asserts that a pop never meets a window end.
     - directed, part ``window_framing`` (blocks of mixed sizes back to back, random traffic), assertion ``pop_apart_from_window_end``
   * - Window check, case 3
     - A MODE write while a command is accepted lets the command take either mode set, so a window sized for the other set counts or not, and a test that expects no count fails.
     - Medium
     - The interface row says that a window is judged against the modes its command took and that a window sized for the other set counts.
     - directed, part ``window_framing`` (windows framed across a MODE change, exact and with the other mode's length)
   * - Window check, case 4
     - After a ring reset nothing bounded the first status copy, so a read between the reset and that copy could return either the reset value or the kept count under two rules.
     - Medium
     - The first copy arrives within 24 ring cycles of the rise of ``ring_rst_n``, a read answered in those cycles may return either, and the 24-cycle rule applies after them.
     - ring_reset, part ``window_count``, which requires the kept count by the end of its poll, about 46 ring cycles after the release, and not by 24
   * - Window check, case 5
     - The plan's status word was said to hold busy, core ready and four counters in 65 bits, which is 66.
     - Low
     - The word is busy and the four counters, 65 bits with WINDOW_ERROR_COUNT in the top 16, and core not ready crosses to the ring by a synchronizer of its own.
     - ring, part ``window_wrap``, and the counter reads that every run makes
   * - Window check, case 6
     - A ``ref_tlast`` taken on the three edges after ``core_rst_n`` falls may still count, so the row that said the cut window is never counted was wrong for those edges.
     - Low
     - The row says such a ``ref_tlast`` is void, may show in a read before the ring sees the reset, and that the count reads 0 from then on.
     - core_reset, part ``window_count`` (cuts at five points of a window, reads during and right after the reset)
   * - Window check, case 7
     - The plan put ``cmc_core_regs`` among the units on ``ring_clk`` and had the framing check count by itself, so the one-cycle mismatch pulse could be counted in the wrong domain.
     - Low
     - The core registers hold the count on ``core_clk``, and the check gives a pulse to them.
     - sign-off crossings (the status copy's entry names the ring-side copy)
   * - Grade, case 1
     - Port budgets scaled with the period (40%, 50% and 45% of 833.3 ps, so 334, 417 and 376 ps) let the block keep a 380 ps internal input path, which misses in the SoC by 27 ps on ``cmd_*``, 30 ps on ``ref_*`` and 34 ps on ``pred_*``, because the slot's wires and the neighbours' delays stay.
     - High
     - The 1.2 GHz limits keep 364, 455 and 410 ps, which also cover the 1.1 GHz budgets.
     - 1.2 GHz sign-off, setup at SS with the port budgets (configuration ``cortes_mc_1g2``)
   * - Grade, case 2
     - The area goal alone did not hold the slot: a die one row taller and 1.224 um narrower has 35,157 um2 at 4.46:1 and passes the area, aspect and pin-side checks.
     - High
     - Both limit sets hold the die width to 397.0 to 397.02 um and the height to 88.55 to 88.57 um.
     - sign-off goals ``die_width_um`` and ``die_height_um`` at both grades, and the floorplan check (rows, sites and pin places)
   * - Grade, case 3
     - The ceiling ``cells`` = 100,000 reads as a planned size, and synthesis may then reach 1.5 times the planned 50,000.
     - Medium
     - Not changed, since synthesis settings alone move the count by half. The bound is the placed-cell goal of 60,000 at both grades, and the count is stated against the planned 50,000.
     - sign-off goal ``placed_cells`` at both grades
   * - Grade, case 4
     - The draft labelled 334, 417 and 376 ps as 40%, 50% and 45% of the period, and constraints written from the shares would fail the limits.
     - Low
     - Removed with case 1. The constraints give the core clock 0.8333 ns, the longest period the limits allow.
     - 1.2 GHz sign-off, constraints check (period and port budgets as read)
   * - Spares, case 1
     - A register in the 8 um channel between the second and third window SRAMs lies 34 to 43 um from any place a cluster could stand if the channel were left out, so the 25 um reach fails on the first build.
     - Medium
     - Small clusters (delay cell, buffer, inverters, NAND2, NOR2, one flop) stand in the congested channels, which are named as on the routing map.
     - floorplan check, reach rule on the placed and final layouts (farthest cell 22.92 um); congestion map of the tree stage per channel (runs/spares.rst)
   * - Spares, case 2
     - A spare NAND2 25 um away costs 75 to 80 ps at SS, and the lanes and the weighting end within about 25 ps at 1.2 GHz. A metal-only change cannot resize or swap a threshold, so a fix there would pass at 1.1 GHz and miss at 1.2 GHz.
     - Medium
     - Clusters in the H side, the V side and the weighting hold the larger drives in SLVT. The integration notes give each unit's slack at both grades and the grade at which a change there would be signed off.
     - integration notes, table from the 2.1 layout (``scripts/unit_slack.tcl``)
   * - Spares, case 3
     - A spare scan flop stitched into a chain has SI, SE and QN connected, so a rule of tied inputs and open outputs fails on every one; left out of the chains, a change that uses one breaks full scan.
     - Low
     - Spare flops have a rule of their own: D tied, CLK on a leaf, SI, SE and QN on the chain, counted in chain lengths.
     - floorplan check, spare flop rule (seen to fail on a flop whose D was taken off its tie); scan shift simulation of the final netlist
   * - Spares, case 4
     - The router does not wire signal pins to supply nets, so spare inputs netlisted to VDD or VSS would be open at LVS.
     - Low
     - Inputs are tied through one TIEHI and one TIELO per cluster.
     - sign-off LVS; floorplan check, tie rule
   * - Spares, case 5
     - The kit has no multiplexer and one full adder size, so a mix that asks for both in two drives cannot be built.
     - Low
     - The kinds are named by the kit's cells (AO22 with an inverter for a multiplexer, FAx1 or a MAJ with an XOR2 for an adder bit).
     - floorplan check, kinds against the kit's cell list and ``flow/spare_mix.txt``
   * - Spares review, case 1
     - The order is one serpentine over four stripes cut into eight chains, so several chains end at the west edge or mid-die, about 395 um from the scan ports, which adds east-west scan wire across the SRAM walls and through the channels.
     - Medium
     - Kept. Shift runs at 100 MHz, and the routed layout has 601 ps of shift setup slack at SS and no router violation. The added wire shows in the congestion map of the tree stage.
     - sign-off slack in shift mode; congestion map per channel (runs/spares.rst, the channel east of the window SRAMs is 2.2 points fuller)
   * - Spares review, case 2
     - A gate whose flops lie on both sides of a macro hops across it on every sub-stripe, and long hops load lane outputs with little setup slack and add power.
     - Medium
     - Kept; no hop length bound. Setup at SS and power are read on the routed layout at both grades.
     - sign-off slack and power at both grades (runs/spares.rst)
   * - Spares review, case 3
     - The netlist drives ``scan_out`` through an AND with ``scan_mode`` and holds 778 spares that the RTL lacks, so equivalence and functional timing need ``scan_en`` and ``scan_mode`` at 0.
     - Medium
     - Already so: the equivalence checks hold both at 0 and leave the scan outputs out, and the functional constraints hold them by case analysis.
     - equivalence of the placed netlist (equivalent, 0 differences); sign-off equivalence and constraints checks
   * - Spares review, case 4
     - The reach is planned on row samples and measured nowhere after legalization, and it is a straight line that ignores macros, so a fix may need more wire than 25 um.
     - Medium
     - The reach is measured on the placed and the final layouts from each cluster's legalized cells. The straight-line measure stays, and the integration notes say that a spare across an SRAM wall needs an M6 route.
     - floorplan check, reach rule (farthest cell 22.92 um from its cluster)
   * - Spares review, case 5
     - Flops under one gate can still hang on different leaves, and release 2.0's hop counts left hops unclassified.
     - Low
     - The hold report classes every hop, ports included, and gives the count by the tree buffer above the gate.
     - ``make scan-hold`` on both layouts (runs/spares.rst)
   * - Spares review, case 6
     - Small clusters in the channels have no multiplexer, XOR or adder cell and one flop.
     - Low
     - Kept, because the channels have no room; a fix there uses the next full or strong cluster, within the reach of a few more um.
     - floorplan check, kinds rule
   * - Spares review, case 7
     - A gated spare flop uses the enable of the gate it hangs on, and the ring domain has one spare flop.
     - Low
     - Stated in the spare listing and the plan. A change that needs another enable uses an ungated spare with a spare gate in front of D.
     - spare listing (runs/spares_listing.txt)
   * - Spares review, case 8
     - A fix in the lanes or the weighting may not be signable at 1.2 GHz, so one layout would no longer serve both grades.
     - Low
     - Stated in the integration notes, which give the grade per unit.
     - integration notes, unit slack table
   * - Spares review, case 9
     - The speed grade section still said that the chains follow location.
     - Low
     - Corrected.
     - plan text
   * - Spares review, case 10
     - The strong cluster's area read 3.02 um2 where its cells give 3.16 um2.
     - Low
     - Corrected.
     - floorplan check, spare area (108.8 um2)
   * - Spares review, case 11
     - A flop whose clock passes anything but a buffer or a gate would be left out of every chain without notice.
     - Low
     - Already covered: the floorplan check fails on any scan flop that is not on a chain.
     - floorplan check, rule every scan register on a chain (0 left out)
   * - Metal-only review, case 1
     - Sign-off compares the final netlist with the configuration's synthesized netlist, and its gate simulation runs the bench on that netlist too. Release 2.1's placed netlist holds 0x0000 after 0xFFFF where the change holds 0xFFFF, and a fresh synthesis of the patched RTL has no spares, so its 20 gated spare flops stay undecided, as in 2.1's first 1.2 GHz run. No reference would pass.
     - High
     - The change's stage applies the same spare connections to 2.1's placed netlist and writes it into the change's own build folder as the reference of both of its configurations. The project's own equivalence job proves that reference equal to the patched RTL with ``scan_en`` and ``scan_mode`` at 0.
     - ``make eco-equivalence`` (EQUIVALENT); sign-off's equiv and gatesim in both configurations of release 2.2
   * - Metal-only review, case 2
     - A 16-input AND from spares cannot be built at one place: a cluster's multi-input gates take at most ten inputs, so both counters would need four or more clusters 19 to 43 um apart and use up four units' two-input spares.
     - Medium
     - Full is taken from the incrementers' carry nets with the top bits, so each counter needs a few gates and both fit cluster c32 (section Metal-only change of the specification of release 2.2). The window counter takes the carry into bit 12 and four bits, because its carry into bit 15 would miss the clock gate's enable at 1.2 GHz.
     - the change's list of used spares with cluster and distances (``eco.rpt``), the floorplan check with that list, and setup at SS at both grades (``make eco-paths``, sign-off)
   * - Metal-only review, case 3
     - With every other wire held, the detailed router can stop at a pin that untouched nets' wires shut in, and the plan gave it no way out.
     - Low
     - Nets whose pins do not change may be rerouted where the router needs it, and the stage's record lists them.
     - the stage's record (``other_nets_rerouted``, 0 on the release build) and sign-off's nets_rerouted figure against the 17 changed nets
   * - Revision 3.0, case 1
     - The ring reset rule covered one side of the synchronizer only. With a release clear of any edge the node takes its input from edge 5, but a release taken one edge early frees it from edge 4 and one taken late from edge 6, so a rule of "cycle 4 always lost" fails on the early case. A release well before or well after an edge is one case in a zero-delay simulation, since both make edge 1 the first.
     - Medium
     - Header cycles are counted in ring edges after the rise: cycles 0 to 3 lost, 4 and 5 either, 6 on answered, counter reads in cycles 4 to 7 giving 0 or the first copy and STATUS with mode transfer pending set. Three releases are tested: nominal, and the synchronizer's first flop forced to take the release one edge early and one edge late.
     - ring_reset run (nominal, one read per reset in each cycle 0 to 12) and ``make ring-reset`` (all three releases)
   * - Revision 3.0, case 2
     - A counter that moves during the ring reset does not tell a cleared copy from a kept one, because a status copy that the core started before the reset stays requested and the first copy after the release is that older snapshot.
     - Medium
     - A counter held at a nonzero value (0xFFFF) that has reached the ring's copy, then a ring reset and a read in cycle 5 of a nominal release, which must return 0. The specification states that the first copy can be a snapshot taken before the reset.
     - that read in the bench, and sign-off's fault check on a copy whose ring copy survives the ring reset
   * - Revision 3.0, case 3
     - A tap net alone cannot land an SRAM clock within 10 ps of a target, because tree nets near an SRAM differ by about one stage (31 ps at SS). Moving the SRAMs onto their registers' latency would add about 100 hold cells on SRAM inputs in congested channels for no timing gain.
     - Medium
     - Each SRAM's tap net and trim are chosen together, aimed at an early offset from the mean latency of its write registers that the read-hold and write-setup slacks justify.
     - ``make clock-skew``: each SRAM's offset from its target at SS and FF on the tree database and the final layout, failing beyond 10 ps (it fails on release 2.1's layout), and the count of SRAM inputs on hold cells
   * - Derivative review, case 1
     - The first arrangement put the command intake and the splitter in the band south of the window SRAMs, at least 57 um from the scheduler at the middle of the die. The loop takes the line need that the splitter registered one cycle earlier and advances the splitter in the issue cycle, so that would carry 115 to 250 um of wire through the one-cycle loop.
     - High
     - Only the command intake and its queue go into that band. The splitter and every register that the issue decision reads or updates, every register of the scheduler, stay in the loop's region of 20 x 20 um, which the placement stage holds as a region of the database.
     - floorplan check, loop region rule (433 registers inside the box on the placed and the final layout; seen to fail with one moved out), ``make loop-paths`` at placement and on the final layout, and sign-off's slack
   * - Derivative review, case 2
     - Moving 3.0's numbers into shared scripts can reorder commands and move a tap, fill or spare cell, so the next metal-only change on 3.0 would be made on base layers that are not those in silicon.
     - Medium
     - Each part's layout built from the checkout must have the final DEF digest recorded at its release, and a difference fails the build.
     - ``make gds`` of the 4.5:1 part and ``make released`` of each part (against ``eco/release_3_2.txt`` and ``eco/release_3_2_2x1.txt``), run in ``make signoff`` from a clean checkout
   * - Derivative review, case 3
     - The coarse box of 250 to 270 by 124 to 136 um with 34,000 um2 would admit starting utilizations from 52.4% to 57.6%, although the RTL is already frozen.
     - Medium
     - The outline is derived now from the floorplan's measured 17,364.8 um2 of instances: 472 rows and 4,761 sites, a die of 259.254 x 129.600 um. The specification's limits hold the height exactly and the width within two sites.
     - sign-off's die width, height and area goals in every run of ``cortes_mc_2x1``, and the floorplan check's outline rules (472 rows of 4,761 sites, at most 53.2%, aspect 2.000)
   * - Derivative review, case 4
     - A pin table written from the first routed layout would freeze the pin placer's order, which interleaves the buses for wire length, against the rule that each interface keeps release 3.0's order.
     - Low
     - The pin script places each interface over its consumers as ordered groups from the first floorplan on, and the floorplan check holds the script's result.
     - floorplan check, pin group rules (each group on its edge, in release 3.0's order, inside its span, equal to the script's result) on the derivative's placement in CI and on its final layout in ``make signoff``

Defects found at the ports of release 3.1
-----------------------------------------

Five cases run through the ports of release 3.1's RTL failed.
Release 3.2 repairs them in the RTL, the specification and the reference model, and lays out both parts again.

.. list-table::
   :header-rows: 1
   :widths: 8 34 7 31 20

   * - Defect
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A VP9 8x4 luma block, regular filter at horizontal fraction 1, over columns of 255 and 0 gave 4 and 251 where VP9's kernel gives 8 and 247, because the coefficient ROM and the model took AV1's eight-tap tables for VP9.
     - High
     - VP9's regular, smooth and sharp tables are selected by the standard (specification, section Coefficients). Their tap sums stay inside AV1's, so no width changes.
     - directed run, parts ``vp9_kernels`` and the model's table check, and every VP9 block of the random runs
   * - P2
     - A MODE write whose transfer was crossing when ``core_rst_n`` fell reached the core after the reset ahead of the ring's current MODE, and with both resets ``cmd_ready`` rose during the ring reset with a wiped value.
     - High
     - The mode crossing's receiver delivers only a request first seen low after its release and acknowledges a stale one without delivering it. 24 core cycles of reset cover the abandoned transfer (specification, section Minimum reset lengths).
     - core_reset and both_resets runs, parts ``mode_write`` (15 phases and 36 phase pairs)
   * - P3
     - Six legal commands with no reference beats: four were accepted, and CMD_COUNT read 3.
     - Medium
     - A legal command is counted in its first cycle in the capture register.
     - ring run, part ``held_commands``
   * - P4
     - AV1 bi-weighted with w0 = 256 over an all-255 window gave 0 for 255, since weights above 255 entered the products as negative.
     - Low
     - AV1's weights enter the weighting as unsigned 10-bit constants, and HEVC and H.264 weights as signed ones.
     - directed run, part ``av1_weights`` (256 to 511)
   * - P5
     - Core not ready was formed in the ring from two synchronizers of one core edge, which can resolve a ring cycle apart, so STATUS could read 0x0000 mid not-ready.
     - Low
     - Core ready is one core flop that reaches the ring through one synchronizer.
     - ``make core-not-ready`` (160 core resets with every synchronizer taking a change one edge late at random, STATUS checked every ring cycle)

Tests of the second review
--------------------------

Each case has a directed test.
Each test was seen to fail on a copy of the RTL with the fix taken out, or for case 4 with the window intake keeping its state through a core reset.
A part of a run can be run alone with ``+only=NAME`` (the part names are given below).

* Case 1, directed run.
  The part ``lone_block`` sends one uni-predicted 16x16 HEVC block straight after power-up, with both banks empty, and waits at most 2,000 cycles for its 32 beats without sending anything else.
  It repeats this at 10 bits and with a bi-predicted block.
  The part ``small_stream`` sends streams of 48 H.264 chroma 2x2 blocks, uni-predicted and bi-predicted, at 8 and 10 bits, with the reference stream always valid and ``pred_tready`` held high.
  Every beat is checked, and every block must end within a bounded time.
* Case 2, directed run.
  The part ``chroma_two`` sends the chroma sizes 2x2, 2x4, 4x2, 8x2 and 2x8, uni-predicted and bi-predicted, for HEVC and H.264 at 8 and 10 bits, and expects each to be predicted and none to be counted in ERROR_COUNT.
  The sizes run adds chroma 18x2, 2x18, 64x2 and 2x64, and the illegal run checks that luma sides of 2 are still rejected.
* Case 3, core_reset run.
  The part ``waiting_command`` sets VP9 at 10 bits, H.264 at 10 bits and AV1 at 8 bits, and in a fourth round writes MODE while the core is in reset.
  A command waits at the port across each reset.
  For VP9 and AV1 its fractions lie outside the HEVC luma range, so the reset modes would reject it.
  The part checks that ``cmd_ready`` stays 0 for at least one ring period after ``core_rst_n`` rises and is 1 within 24 ring cycles, and that the waiting command is predicted with the ring's modes.
  The both_resets run covers a waiting command while the ring is also in reset, which must take the defaults.
* Case 4, core_reset run.
  The part ``mid_window`` resets the core after 1, 30 or 68 beats of a 69-beat 10-bit 16x16 window, and after 69 or 99 of the 138 beats of a bi-predicted block, with the next beat held valid at the reset or not.
  The testbench drops the rest of the window, as the reference cache must, and checks the next four commands beat by beat.

Tests of the three-lane review
------------------------------

The runs are those of the testbench on a build at 3 lanes (``CMC_LANES`` = 3) with assertions enabled.

* Case 1.
  The chunk assembler asserts that no chunk starts in a register whose chunk still waits.
  On a copy whose staging writes were held back until both chunk registers were full, the workload run stopped on this assertion.
  The directed part ``chroma_switch`` sends these pass pairs (6x8 then 2x8, 14x8 then 2x8, 10x4 then 2x2) back to back at 10 and 8 bits, and it stopped on the same assertion on that copy.
* Case 2.
  On a copy with a 3-bit lane count, the workload run stopped on the assertion that a row's job starts only after the previous job.
