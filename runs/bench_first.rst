First bench runs on the whole RTL
=================================

The twelve bench runs were first run on the integrated RTL with the simulator and with the sign-off
command's bench check (``signoff run ... --only lock,design,bench``).

Failure
-------

Nine runs failed, all on 8-bit blocks whose windows are wider than 16 samples. The first mismatch of
``directed``::

  core cycle 828, block 4 (HEVC 8-bit 16x16 uni integer) beat 0:
  expected ...0057005600550054, got ...006c006b006a0069

The package function ``beats_per_row`` formed ``cols + 15`` in 5 bits, so an 8-bit row of 17 to 23 samples
was read as 0 beats instead of 2, and the H side read the wrong window words. 10-bit rows did not
overflow, which is why the workload run (10 bits) passed.

The ``ring`` run also failed: the ring node forwarded the header of a three-word run before it could see the
third word. The specification asks that such a run be dropped whole, so the node now waits for the idle
cycle after the data word (a latency of three cycles, the figure in the interface document).

Result
------

====================  ==========  =========
run                   before      after
====================  ==========  =========
workload              pass        pass
directed              fail        pass
standards, seed 1     fail        pass
standards, seed 2     not run     pass
sizes                 fail        pass
backpressure          fail        pass
illegal               fail        pass
ring                  fail        pass
core_reset            fail        pass
ring_reset            fail        pass
both_resets           fail        pass
reset_sweep           pass        pass
====================  ==========  =========

Sign-off's bench check then read 16 of 16 items passed, with ``bench_lanes=4``,
``bench_large_block_cycles=180.9`` and ``bench_small_block_cycles=55``.
