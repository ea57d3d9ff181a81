Runs
====

One row per run that reached a stage. Slack is at the slow corner in the functional mode, in ps; hold is
the worst hold slack at the stage's own analysis. Area is the standard-cell area in um2.

==========  ================  ============  =======  =====  =======  ========  =====  =======  ========================
Commit      Run               Stage         WNS      TNS    Hold     Overflow  DRC    Area     Record
==========  ================  ============  =======  =====  =======  ========  =====  =======  ========================
57892ac     trial netlist     placement     +23.4    0      +10.7    not run   not    19,813   ``trial_netlist.rst``
                                                                               run    (with
                                                                                      macros)
c344036     trial netlist,    placement     +24.6    0      not run  not run   not    8,989    ``trial_netlist.rst``
            beat count fix                                                     run    (synth)
fb6e39a     bench, first      RTL bench     12 of 12 runs pass after the fix                    ``bench_first.rst``
==========  ================  ============  =======  =====  =======  ========  =====  =======  ========================
