Mutant equivalence
==================

Two survivors of sign-off's control draw were called equivalent over reachable states in release 1.0, on the
strength of shadow registers compared in every cycle of the twelve bench runs. We tried to prove both.

================  ============================================================================================
Survivor          Change
================  ============================================================================================
105, H side       ``pass_ready = head_valid`` in place of ``head_valid && (!close_todo || close_take)``
                  (``cmc_hside``, the close hold-off)
106, weighting    ``pass_offset`` alone loads ``next_offset`` when ``next_first`` is 0, the other pass registers
                  keep their condition (``cmc_weight``)
================  ============================================================================================

Equivalence checker
-------------------

Each mutant was synthesized with the project's synthesis script, and its netlist was checked against the
original RTL with the project's equivalence job (``tools/README.rst``, section Mutant equivalence), in a scratch
folder.

=============================  ==========================  ======================================
Netlist                        Verdict                     Time
=============================  ==========================  ======================================
original RTL                   equal                       22 s
a control mutant, bit 0 of     different, at               104 s
the weighting output inverted  ``pred_tdata[0]``
survivor 105                   no answer                   803 s, then 1,400 and 1,050 s with the
                                                           resets named and with free registers
survivor 106                   no answer                   677 s, then as above
=============================  ==========================  ======================================

The checker pairs registers and compares their next states. Both mutants change a next state only in states
that the design never reaches, so it found no pairing it could prove and stopped without an answer. It did
not find a difference at any port either. For survivor 105 it listed the H side's queue and close registers
and the window SRAM enables among the points it could not pair. No answer is not a proof, so neither mutant
is proved equivalent by the checker.

Formal proof of survivor 105
----------------------------

The H side relies on one input rule: a close is broadcast only after the written flag of every earlier close
has toggled. That rule follows from the specification's bank rule (a move needs the other bank drained), its
written flag and its returns. Release 1.0 asserted only that a second close did not come while the first was
queued and not taken, which lets a close through in the cycle that takes the first and while the first is
pending. From commit ``ec8c3a1`` on the H side asserts the whole rule itself:

======================  =============================================  ==================================
Assertion               Condition                                      Message
======================  =============================================  ==================================
``close_after_toggle``  ``!(bcast.close_valid && (close_queued ||      close before the previous one was
                        close_pending))``                              written
``close_head_free``     ``!(close_todo && close_pending)``, as before  close reached the queue head while
                                                                       the previous one waits
======================  =============================================  ==================================

The written flag toggles at the edge that clears ``close_pending``, so a close is allowed from the first cycle
with both registers low. The cycle that takes the previous close and its last pending cycle are too early.
The release 1.0 assertion is dropped, because the new one covers it. The change touches labels and assertions
only. A scratch equivalence run of the synthesis view of ``cmc_hside``, with the formal cells removed, proved
it equal to 552346a's (1,904 points), and the same run left survivor 105 unproven.

``tests/formal/hside_close_check.sv`` wraps ``cmc_hside`` with its lanes, row aligner and staging as empty
modules, whose outputs are free, and asserts that both forms of ``pass_ready`` agree in every reachable state.
It no longer holds a copy of the close rule. The script ``hside_close.sby`` turns the RTL's
``close_after_toggle`` into an assumption (chformal on that cell), keeps ``close_head_free`` as an assertion
and removes the H side's other checks, which need the lanes. Each task counts the assertions and assumptions
it keeps, so a renamed label stops the run.

``make formal`` (``tests/formal/run_formal.sh``) runs each task and expects its ending. On the sources of
commit ``ec8c3a1``, before they were committed, the whole run took 2 minutes 54 seconds and printed FORMAL PASS.

=======================================================  ========  ==========================
Task                                                     Expected  Result
=======================================================  ========  ==========================
unbounded proof (property-directed reachability)         pass      pass, under 1 s
bounded, 40 cycles                                       pass      pass, 109 s
covers: a close taken, its toggle, a second close        pass      reached by cycle 6
release 1.0's assertion as the input rule (``loose``)    fail      fails at cycle 3
no input rule (``open``)                                 fail      fails at cycle 3
=======================================================  ========  ==========================

So survivor 105 is equivalent to the design in every state that the H side's own assertion allows.

We also checked the assertion against the rule and against the design in scratch runs, which are not in
the repository:

- Under the former harness rule, counted at the ports from closes in and toggles of ``bank_written_tog``
  out, a close is open exactly when ``close_queued`` or ``close_pending`` is set (unbounded proof, pass). The
  assertion states the same rule as the former harness.
- The equivalence also holds when a close may come in the last pending cycle (unbounded proof, pass), so the
  assertion is one cycle stricter than survivor 105 needs. It keeps that cycle out because the written flag
  has not toggled at the ports yet.
- A bounded run with the assertion kept as an assertion failed at cycle 3 when a close could come in the cycle
  that takes the previous one, and at cycle 4 when it could come in the last pending cycle. A close in the
  first cycle after the toggle was reached with no failure.
- A scheduler that moves banks with four tiles still out (``other_free_returned + 4 >= BANK_TILES``) fired
  ``close_after_toggle`` in the workload run at 5,900.774 ns, ahead of the first data mismatch at
  6,003.945 ns. In the directed run it fired at 1,326.686 ns, where a copy with release 1.0's H side missed
  that close and reported only ``close_head_free`` three cycles later.

The twelve bench runs hold the assertion on the design. Each run passed in the simulator
(``+period_ns=0.909``), and sign-off's bench check, which builds the testbench in Verilator with the
assertions compiled in, passed 16 of 16 items in 57 s with unchanged figures (247 and 68.83). A probe bound
into the H side counted 94 to 469 closes a run. The earliest came 10 cycles after the previous close's last
pending cycle (directed run).

Bounded check of survivor 106
-----------------------------

``tests/formal/weight_source_check.sv`` wraps ``cmc_vside`` and ``cmc_weight`` as they are wired at the top,
with the V filters, coefficient table and weighting SRAM empty. It asserts that whenever a row is summed, the
original and the mutant offset both equal the ``next_offset`` of the pass that owns the row. Its inputs obey
the V credit rule: a pass is broadcast only into a free entry of the four-entry V queue, and entries are freed
in order. That rule follows from the issue loop's credit check and the V side's returns, and the in-order
freeing is not proved.

==============================================  ========  ========================
Task                                            Expected  Result
==============================================  ========  ========================
bounded, 30 cycles from reset                   pass      pass (36 in a longer run)
covers: rows of a second pass summed            pass      reached by cycle 22
no credit rule                                  fail      fails at cycle 15
unbounded proof                                 (none)    no end after 1,500 s
==============================================  ========  ========================

So survivor 106 shows no difference in the first 30 cycles after reset, which include one pass switch, and
equivalence beyond that rests on the shadow-register comparison over the twelve bench runs. The mutant's
weighting output does differ in cycles where its valid is 0 (the packer ignores those), found by reading
the code, so the two agree at the block's ports and not at the weighting's.

The mutant's equivalence also depends on the gap between passes. By count, the three idle rows leave one cycle
of margin, and a scratch V side that left fewer idle rows did not fail within 37 cycles, so the strip fill
latency keeps passes apart as well. That is not proved.

Not done
--------

- No top-level proof of either input rule. The close rule is now asserted by the H side and held in the
  twelve bench runs, but no proof shows that the scheduler keeps it.
- No unbounded proof of survivor 106.
- The scripts that built and checked the mutant netlists stayed in the scratch folder, as did the scratch
  checks of the close assertion above.
- The whole sign-off runs with the new assertion are those of the power and area recovery (record *Power
  and area recovery*); its bench and mutant draws passed there with the same four survivors.
