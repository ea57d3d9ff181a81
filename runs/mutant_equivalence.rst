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

``tests/formal/hside_close_check.sv`` wraps ``cmc_hside`` with its lanes, row aligner and staging as empty
modules, whose outputs are free, and asserts that both forms of ``pass_ready`` agree in every reachable state,
together with the RTL's own assertion that ``close_todo`` and ``close_pending`` are never both set. Its inputs
obey one rule: a close is broadcast only after the written flag of every earlier close has toggled. That rule
follows from the specification's bank rule (a move needs the other bank drained), its written flag and its
returns, but it is not proved at the top level.

``make formal`` (``tests/formal/run_formal.sh``) runs each task and expects its ending. The whole run took
4 minutes 42 seconds and printed FORMAL PASS.

====================================================  ========  ========================
Task                                                  Expected  Result
====================================================  ========  ========================
unbounded proof (property-directed reachability)      pass      pass, about 1 s
bounded, 40 cycles                                    pass      pass
covers: a close taken, its toggle, a second close     pass      reached by cycle 6
only the H side's own assertion as the input rule     fail      fails at cycle 3
no input rule                                         fail      fails at cycle 3
====================================================  ========  ========================

So survivor 105 is equivalent to the design in every state that the close rule allows. The run also shows
a weakness: the H side asserts only that a close is not both to do and pending, which holds for inputs that
break the close rule. An assertion that no close arrives while one is queued or pending would state the rule
that the design relies on. It is not added, because release 1.0's RTL stays as it is.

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

- No top-level proof of either input rule.
- No unbounded proof of survivor 106.
- The scripts that built and checked the mutant netlists stayed in the scratch folder.
