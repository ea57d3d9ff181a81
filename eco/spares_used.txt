# Spares of cluster c32 that release 2.2 connects, with the inputs that leave the cluster's tie nets.
# Every other input of these cells, and every pin of every other spare, stays as release 2.1 has it.
# spare                  cell                   inputs off the ties
spare_c32_inverter_0     INVx4_ASAP7_75t_SL     A
spare_c32_aoi22_0        AOI22x1_ASAP7_75t_SL   A1 A2 B1 B2
spare_c32_nand2_0        NAND2x2_ASAP7_75t_SL   A B
spare_c32_nand2_1        NAND2x2_ASAP7_75t_SL   A B
spare_c32_nor2_0         NOR2x2_ASAP7_75t_SL    A B
spare_c32_ao22_0         AO22x2_ASAP7_75t_SL    A1 B1 B2
