Placed standard cells of final.odb, with power from instances.tsv.
Written by scripts/report_cell_classes.tcl.

Class

========================================  ======  =========  ========
Class                                      cells   area um2  power mW
========================================  ======  =========  ========
other logic                                25342     2373.0      3.94
repair cells                               15362     1216.3      4.28
registers                                  10257     3760.8      6.92
tap cells                                   9108      265.6      0.00
hold cells                                  4213      318.9      0.55
pass-through repeaters                      2304      268.7      3.48
port buffers                                1428      103.8      0.54
clock gates                                  518      362.5      1.92
clock tree buffers                           320       84.5      4.27
placed cells, taps aside                   59744     8488.6     25.92
========================================  ======  =========  ========

Repair cells by kind

========================================  ======  =========  ========
Repair cells by kind                       cells   area um2  power mW
========================================  ======  =========  ========
load-slew buffers                           6756      572.6      2.13
inverters                                   5660      336.2      1.14
buffers                                     2927      306.1      1.00
others                                        19        1.4      0.00
========================================  ======  =========  ========

Repair cells by source

========================================  ======  =========  ========
Repair cells by source                     cells   area um2  power mW
========================================  ======  =========  ========
ingress units                               3132      236.9      0.49
ports                                       3012      302.1      0.91
FP32 lanes                                  1882      126.5      0.83
other cells outside the units               1463      107.3      0.31
tracker                                     1249       79.4      0.01
quad selects                                1116      104.0      0.58
input SRAM wrappers                          982       62.1      0.08
port buffers                                 805       58.1      0.41
pass-through registers                       600       44.3      0.42
hold cells                                   415       36.4      0.21
egress                                       337       27.6      0.01
combiner                                     179       16.1      0.03
crossings                                     68        4.7      0.00
reset synchronizers                           63        6.2      0.00
registers and AHB                             53        4.3      0.00
output SRAM wrappers                           6        0.4      0.00
========================================  ======  =========  ========

Hold cells by source

========================================  ======  =========  ========
Hold cells by source                       cells   area um2  power mW
========================================  ======  =========  ========
port buffers                                1709      138.7      0.30
ingress units                               1240       86.0      0.05
ports                                        518       43.2      0.09
FP32 lanes                                   385       26.9      0.08
input SRAM wrappers                          196       13.6      0.01
tracker                                       83        4.9      0.00
other cells outside the units                 36        2.8      0.01
egress                                        20        1.2      0.00
combiner                                      16        0.9      0.00
pass-through registers                         5        0.3      0.00
output SRAM wrappers                           2        0.1      0.00
registers and AHB                              2        0.1      0.00
reset synchronizers                            1        0.1      0.00
========================================  ======  =========  ========

Hold cells by class

========================================  ======  =========  ========
Hold cells by class                        cells   area um2  power mW
========================================  ======  =========  ========
port inputs                                 2227      181.9      0.40
macro inputs                                1522      109.0      0.13
scan shift                                   399       24.1      0.02
functional                                    62        3.7      0.00
scan and functional                            2        0.1      0.00
port outputs                                   1        0.1      0.00
========================================  ======  =========  ========

Placed standard cells, tap and fill cells aside: 59744 (limit 60000)
