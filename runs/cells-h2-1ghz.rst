Placed standard cells of the 1 GHz grade's final.odb (run h2), with power from its sign-off run's instances.tsv.
Written by scripts/report_cell_classes.tcl (make grade-cell-report).

Class

========================================  ======  =========  ========
Class                                      cells   area um2  power mW
========================================  ======  =========  ========
other logic                                27652     2556.3      5.16
repair cells                               14598     1255.9      4.78
registers                                  10247     3824.2      8.34
tap cells                                   9108      265.6      0.00
hold cells                                  4164      330.7      0.51
pass-through repeaters                      2304      268.7      4.02
port buffers                                1533      111.8      0.58
clock gates                                  512      358.3      2.23
clock tree buffers                           360       94.7      5.30
placed cells, taps aside                   61370     8800.6     30.92
========================================  ======  =========  ========

Repair cells by kind

========================================  ======  =========  ========
Repair cells by kind                       cells   area um2  power mW
========================================  ======  =========  ========
load-slew buffers                           6541      639.4      2.84
inverters                                   5149      324.7      0.89
buffers                                     2894      290.4      1.05
others                                        14        1.3      0.00
========================================  ======  =========  ========

Repair cells by source

========================================  ======  =========  ========
Repair cells by source                     cells   area um2  power mW
========================================  ======  =========  ========
ingress units                               3426      309.9      0.75
ports                                       2624      268.4      0.73
FP32 lanes                                  1971      142.5      1.14
other cells outside the units               1342       95.7      0.33
tracker                                     1109       76.0      0.01
quad selects                                1043      123.5      0.82
input SRAM wrappers                          899       58.0      0.09
pass-through registers                       602       44.0      0.50
port buffers                                 519       32.0      0.26
egress                                       330       30.7      0.01
combiner                                     288       34.4      0.06
hold cells                                   258       22.2      0.08
crossings                                     72        5.6      0.00
reset synchronizers                           71       10.1      0.00
registers and AHB                             32        2.3      0.00
output SRAM wrappers                          12        0.6      0.00
========================================  ======  =========  ========

Hold cells by source

========================================  ======  =========  ========
Hold cells by source                       cells   area um2  power mW
========================================  ======  =========  ========
input SRAM wrappers                         1573      121.8      0.12
other cells outside the units               1440      128.9      0.28
ingress units                                788       56.8      0.04
FP32 lanes                                   146        9.0      0.04
tracker                                       96        5.7      0.00
ports                                         60        4.2      0.01
port buffers                                  17        1.4      0.01
egress                                        14        0.8      0.00
crossings                                     11        0.7      0.00
combiner                                       7        0.4      0.00
pass-through registers                         5        0.3      0.00
output SRAM wrappers                           4        0.3      0.00
registers and AHB                              3        0.2      0.00
========================================  ======  =========  ========

Hold cells by class

========================================  ======  =========  ========
Hold cells by class                        cells   area um2  power mW
========================================  ======  =========  ========
macro inputs                                2354      178.8      0.20
port inputs                                 1502      133.5      0.30
scan shift                                   256       15.3      0.01
functional                                    51        3.0      0.01
scan and functional                            1        0.1      0.00
========================================  ======  =========  ========

Placed standard cells, tap and fill cells aside: 61370 (limit 66000)
