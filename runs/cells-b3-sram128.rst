Placed standard cells of final.odb, with power from instances.tsv.
Written by scripts/report_cell_classes.tcl.

Class

========================================  ======  =========  ========
Class                                      cells   area um2  power mW
========================================  ======  =========  ========
other logic                                26100     2498.6      4.00
repair cells                               16122     1275.4      4.58
tap cells                                  14022      408.9      0.00
registers                                  10257     3790.2      6.97
hold cells                                  4134      301.4      0.56
pass-through repeaters                      2304      268.7      3.39
port buffers                                1318       95.5      0.48
clock gates                                  546      378.3      1.99
clock tree buffers                           405      101.8      4.81
placed cells, taps aside                   61186     8710.1     26.79
========================================  ======  =========  ========

Repair cells by kind

========================================  ======  =========  ========
Repair cells by kind                       cells   area um2  power mW
========================================  ======  =========  ========
load-slew buffers                           7011      587.0      2.20
inverters                                   5884      360.4      1.29
buffers                                     3211      326.8      1.08
others                                        16        1.2      0.00
========================================  ======  =========  ========

Repair cells by source

========================================  ======  =========  ========
Repair cells by source                     cells   area um2  power mW
========================================  ======  =========  ========
ingress units                               3335      247.3      0.50
ports                                       2885      294.3      0.79
FP32 lanes                                  2139      144.3      1.02
other cells outside the units               1686      126.2      0.44
tracker                                     1505       93.7      0.01
quad selects                                1267      112.0      0.56
port buffers                                1048       75.5      0.55
pass-through registers                       594       43.3      0.42
hold cells                                   511       42.5      0.17
egress                                       398       31.1      0.01
input SRAM wrappers                          368       33.8      0.07
combiner                                     233       20.4      0.03
crossings                                     83        5.8      0.00
registers and AHB                             55        4.0      0.00
reset synchronizers                           11        0.9      0.00
output SRAM wrappers                           4        0.3      0.00
========================================  ======  =========  ========

Hold cells by source

========================================  ======  =========  ========
Hold cells by source                       cells   area um2  power mW
========================================  ======  =========  ========
port buffers                                2047      164.5      0.36
ingress units                               1182       70.8      0.05
ports                                        534       42.5      0.10
FP32 lanes                                   206       13.2      0.05
tracker                                       53        3.2      0.00
egress                                        41        2.5      0.00
input SRAM wrappers                           37        2.6      0.00
crossings                                     10        0.6      0.00
combiner                                       9        0.6      0.00
output SRAM wrappers                           5        0.3      0.00
other cells outside the units                  4        0.2      0.00
registers and AHB                              3        0.2      0.00
reset synchronizers                            2        0.1      0.00
pass-through registers                         1        0.1      0.00
========================================  ======  =========  ========

Hold cells by class

========================================  ======  =========  ========
Hold cells by class                        cells   area um2  power mW
========================================  ======  =========  ========
port inputs                                 2581      207.1      0.46
macro inputs                                1157       70.4      0.08
scan shift                                   338       20.4      0.01
functional                                    56        3.4      0.01
scan and functional                            2        0.1      0.00
========================================  ======  =========  ========

Placed standard cells, tap and fill cells aside: 61186 (limit 61500)
