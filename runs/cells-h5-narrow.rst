Placed standard cells of final.odb, with power from instances.tsv.
Written by scripts/report_cell_classes.tcl.

Class

========================================  ======  =========  ========
Class                                      cells   area um2  power mW
========================================  ======  =========  ========
other logic                                26408     2499.2      3.93
repair cells                               15693     1250.3      4.13
registers                                  10247     3779.4      6.95
tap cells                                   8684      253.2      0.00
hold cells                                  4085      307.7      0.55
pass-through repeaters                      2304      268.7      3.19
port buffers                                1339       97.2      0.48
clock gates                                  517      361.8      1.93
clock tree buffers                           308       86.3      4.29
placed cells, taps aside                   60901     8650.7     25.46
========================================  ======  =========  ========

Repair cells by kind

========================================  ======  =========  ========
Repair cells by kind                       cells   area um2  power mW
========================================  ======  =========  ========
load-slew buffers                           7397      633.2      2.36
inverters                                   5283      307.4      0.92
buffers                                     3003      309.0      0.85
others                                        10        0.7      0.00
========================================  ======  =========  ========

Repair cells by source

========================================  ======  =========  ========
Repair cells by source                     cells   area um2  power mW
========================================  ======  =========  ========
ingress units                               3886      297.2      0.61
port buffers                                2197      231.5      0.27
FP32 lanes                                  2051      138.1      0.97
other cells outside the units               1835      133.8      0.49
tracker                                     1223       77.6      0.01
quad selects                                 978       95.9      0.56
input SRAM wrappers                          943       66.1      0.10
ports                                        902       73.7      0.55
pass-through registers                       587       43.1      0.42
egress                                       348       28.4      0.01
hold cells                                   306       26.3      0.11
combiner                                     222       20.7      0.04
reset synchronizers                           84        8.6      0.00
crossings                                     79        5.2      0.00
registers and AHB                             46        3.7      0.00
output SRAM wrappers                           6        0.4      0.00
========================================  ======  =========  ========

Hold cells by source

========================================  ======  =========  ========
Hold cells by source                       cells   area um2  power mW
========================================  ======  =========  ========
port buffers                                1901      155.4      0.34
ingress units                               1092       69.8      0.04
ports                                        512       44.0      0.09
input SRAM wrappers                          250       17.9      0.02
FP32 lanes                                   216       13.5      0.04
tracker                                       50        3.0      0.00
egress                                        26        1.6      0.00
other cells outside the units                 11        0.7      0.01
crossings                                     10        0.7      0.00
output SRAM wrappers                           6        0.5      0.00
pass-through registers                         5        0.3      0.00
registers and AHB                              4        0.2      0.00
combiner                                       2        0.1      0.00
========================================  ======  =========  ========

Hold cells by class

========================================  ======  =========  ========
Hold cells by class                        cells   area um2  power mW
========================================  ======  =========  ========
port inputs                                 2413      199.4      0.43
macro inputs                                1295       85.6      0.09
scan shift                                   322       19.4      0.01
functional                                    54        3.3      0.01
scan and functional                            1        0.1      0.00
========================================  ======  =========  ========

Placed standard cells, tap and fill cells aside: 60901 (limit 61500)
