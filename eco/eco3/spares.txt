# Written by scripts/nearest_spares.tcl from eco/eco3/spares.plan and final.odb; do not edit.
G1     nand2     spare_7_0_nand2_4             11.30 um from 138.24 16.52
G2     nand2     spare_7_1_nand2_4             16.87 um from 136.60 15.43
G3     nand2     spare_8_0_nand2_4             10.93 um from 142.74 13.19
G4     nor2      spare_7_0_nor2_5              13.82 um from 141.08 16.52
G5     nor2      spare_8_0_nor2_5               4.45 um from 148.91 12.55
G6     nand2     spare_9_0_nand2_4             11.75 um from 149.01 14.01
G8     mux2      spare_8_0_mux2_11              8.68 um from 144.22 11.21
G9     nand2     spare_8_1_nand2_4             17.44 um from 143.78 18.41
G10    nor2      spare_8_1_nor2_5               7.78 um from 152.77 22.54
G17    buffer    spare_3_1_buffer_3            12.85 um from 69.85 33.34
G13    nor2      spare_7_1_nor2_5               5.72 um from 135.59 32.27
F1     flop      spare_7_1_flop_13              6.40 um from 141.83 28.62
F2     flop      spare_8_1_flop_13              6.58 um from 152.84 22.45
G11    oai21     spare_8_1_oai21_8              2.36 um from 147.99 28.55
G12    mux2      spare_8_1_mux2_11              9.98 um from 147.60 22.72
G14    nor2      spare_9_0_nor2_5               8.23 um from 151.22 12.38
G15    inverter  spare_9_0_inverter_1           9.59 um from 155.74 19.30
G16    mux2      spare_9_0_mux2_11             10.46 um from 149.04 8.71
G18    buffer    spare_3_0_buffer_3            14.50 um from 55.86 1.62
