Placed standard cells of final.odb, with power from instances.tsv.
Written by scripts/report_cell_classes.tcl.

Class

========================================  ======  =========  ========
Class                                      cells   area um2  power mW
========================================  ======  =========  ========
other logic                                26492     2561.5      4.17
repair cells                               15020     1280.3      4.51
tap cells                                  14022      408.9      0.00
registers                                  10247     3778.8      7.00
hold cells                                  5053      382.9      0.60
pass-through repeaters                      2304      268.7      3.36
port buffers                                1369       99.7      0.49
clock gates                                  537      372.0      1.98
clock tree buffers                           390       95.2      4.61
placed cells, taps aside                   61412     8839.2     26.71
========================================  ======  =========  ========

Repair cells by kind

========================================  ======  =========  ========
Repair cells by kind                       cells   area um2  power mW
========================================  ======  =========  ========
load-slew buffers                           6260      620.2      2.23
inverters                                   5589      348.2      1.28
buffers                                     3162      310.4      1.01
others                                         9        1.4      0.00
========================================  ======  =========  ========

Repair cells by source

========================================  ======  =========  ========
Repair cells by source                     cells   area um2  power mW
========================================  ======  =========  ========
ingress units                               3107      268.8      0.53
ports                                       2823      277.6      0.73
FP32 lanes                                  1936      144.4      0.97
other cells outside the units               1782      137.7      0.47
port buffers                                1267       81.5      0.64
tracker                                     1119       79.7      0.01
quad selects                                 982      109.3      0.53
pass-through registers                       591       43.2      0.42
egress                                       447       38.4      0.01
input SRAM wrappers                          346       33.6      0.07
combiner                                     285       36.9      0.06
hold cells                                   199       16.9      0.08
crossings                                     70        4.9      0.00
registers and AHB                             31        2.7      0.00
reset synchronizers                           31        4.3      0.00
output SRAM wrappers                           4        0.3      0.00
========================================  ======  =========  ========

Hold cells by source

========================================  ======  =========  ========
Hold cells by source                       cells   area um2  power mW
========================================  ======  =========  ========
port buffers                                1832      150.0      0.32
ingress units                               1723      120.6      0.07
input SRAM wrappers                          613       47.7      0.04
ports                                        413       33.1      0.07
FP32 lanes                                   223       14.4      0.05
tracker                                       83        5.1      0.00
other cells outside the units                 82        6.3      0.04
egress                                        32        2.0      0.00
crossings                                     14        0.9      0.00
output SRAM wrappers                          11        0.9      0.01
registers and AHB                             10        0.7      0.00
combiner                                       9        0.6      0.00
pass-through registers                         7        0.4      0.00
reset synchronizers                            1        0.1      0.00
========================================  ======  =========  ========

Hold cells by class

========================================  ======  =========  ========
Hold cells by class                        cells   area um2  power mW
========================================  ======  =========  ========
macro inputs                                2324      170.3      0.18
port inputs                                 2245      183.2      0.40
scan shift                                   418       25.3      0.02
functional                                    65        4.0      0.01
scan and functional                            1        0.1      0.00
========================================  ======  =========  ========

Placed standard cells, tap and fill cells aside: 61412 (limit 61500)
