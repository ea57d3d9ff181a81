# Release 2.2 in spares of cluster c32: ERROR_COUNT and WINDOW_ERROR_COUNT hold at 0xFFFF.
# Signals: "term" is the net that the counter's error term had at the gate that joins it with the core reset,
# "sink" sends the spare's output to that gate input instead, spare_NAME/PIN is another spare's output, and any
# other name is a net of release 2.1's netlist (the names are the same in its placed and final netlists).
# counter             spare                 pin  signal

# ERROR_COUNT: the term is stat_error inverted, the new one is NOT (stat_error AND NOT full), where
# NOT full = NOT carry into bit 15 (_053092_) OR NOT bit 15 (_012697_, its register's QN)
error_count           spare_c32_inverter_0  A    term
error_count           spare_c32_aoi22_0     A1   spare_c32_inverter_0/Y
error_count           spare_c32_aoi22_0     A2   _053092_
error_count           spare_c32_aoi22_0     B1   spare_c32_inverter_0/Y
error_count           spare_c32_aoi22_0     B2   _012697_
error_count           spare_c32_aoi22_0     Y    sink

# WINDOW_ERROR_COUNT: the term is window_error inverted, the new one is (NOT window_error) OR full, where
# full = carry into bit 12 (_053164_) AND bits 12 to 15 (_053050_ to _053053_). The carry into bit 15 comes
# 90 ps later, too late for the gate 66 um west of the counter at 1.2 GHz (doc/plan.rst, section Metal-only
# change). The AO22's A2 stays on the tie-high net.
window_error_count    spare_c32_nand2_0     A    _053050_
window_error_count    spare_c32_nand2_0     B    _053051_
window_error_count    spare_c32_nand2_1     A    _053052_
window_error_count    spare_c32_nand2_1     B    _053053_
window_error_count    spare_c32_nor2_0      A    spare_c32_nand2_0/Y
window_error_count    spare_c32_nor2_0      B    spare_c32_nand2_1/Y
window_error_count    spare_c32_ao22_0      A1   term
window_error_count    spare_c32_ao22_0      B1   _053164_
window_error_count    spare_c32_ao22_0      B2   spare_c32_nor2_0/Y
window_error_count    spare_c32_ao22_0      Y    sink
