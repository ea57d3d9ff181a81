RTL freeze
==========

The RTL is frozen at commit ``1e3a254``, the state that the first whole sign-off run read. Later commits
change the bench, the flow and the documents, not the RTL.

======================================  ==========================================================
Item                                    Value
======================================  ==========================================================
synthesized cells                       61,506 (sign-off's ``synth_cells``), 12,523 registers
synthesized cell area                   8,989 um2 by LEF, the area that sizes the outline
macro area                              9,432 um2 (four 256x128, two 64x256, one 256x64)
starting utilization                    53.00%
core                                    398.574 x 87.210 um, 323 rows
die                                     400.734 x 89.370 um, 35,814 um2
die aspect                              4.484
======================================  ==========================================================

The core is taller than the 312 rows that the 84.0 um window SRAMs need, because at this cell area a
4.5:1 die is the taller one. The outline is fixed from here on; a later change of the RTL is an ECO on
the frozen design.
