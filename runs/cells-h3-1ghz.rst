Placed standard cells of the 1 GHz grade's base with spares, final.odb (run h3), with power from its sign-off run's instances.tsv.
Written by scripts/report_cell_classes.tcl (make grade-cell-report). ECO 2's layout (make eco2-cell-report) gives the same totals; three repair buffers whose inputs the ECO moved to spare and tie nets count under "other cells outside the units" there.

Class

========================================  ======  =========  ========
Class                                      cells   area um2  power mW
========================================  ======  =========  ========
other logic                                28457     2670.4      5.11
repair cells                               14579     1251.1      4.76
registers                                  10247     3823.9      8.34
tap cells                                   9108      265.6      0.00
hold cells                                  4163      329.6      0.53
pass-through repeaters                      2304      268.7      4.04
port buffers                                1533      111.8      0.58
clock gates                                  512      358.3      2.23
clock tree buffers                           359       94.0      5.28
placed cells, taps aside                   62154     8907.7     30.86
========================================  ======  =========  ========

Repair cells by kind

========================================  ======  =========  ========
Repair cells by kind                       cells   area um2  power mW
========================================  ======  =========  ========
load-slew buffers                           6522      636.5      2.81
inverters                                   5148      324.4      0.89
buffers                                     2888      288.0      1.05
others                                        21        2.2      0.01
========================================  ======  =========  ========

Repair cells by source

========================================  ======  =========  ========
Repair cells by source                     cells   area um2  power mW
========================================  ======  =========  ========
ingress units                               3408      308.6      0.74
ports                                       2637      267.6      0.75
FP32 lanes                                  1929      138.9      1.09
other cells outside the units               1340       95.5      0.33
tracker                                     1106       75.8      0.01
quad selects                                1041      123.1      0.81
input SRAM wrappers                          897       57.2      0.09
pass-through registers                       602       43.9      0.50
port buffers                                 525       32.2      0.25
egress                                       330       31.0      0.01
hold cells                                   294       25.7      0.11
combiner                                     285       33.0      0.06
crossings                                     72        5.6      0.00
reset synchronizers                           70       10.1      0.00
registers and AHB                             31        2.3      0.00
output SRAM wrappers                          12        0.6      0.00
========================================  ======  =========  ========

Hold cells by source

========================================  ======  =========  ========
Hold cells by source                       cells   area um2  power mW
========================================  ======  =========  ========
input SRAM wrappers                         1537      119.1      0.12
other cells outside the units               1442      129.2      0.29
ingress units                                790       56.4      0.04
FP32 lanes                                   204       12.7      0.05
tracker                                       90        5.4      0.00
ports                                         50        3.5      0.01
port buffers                                  12        0.8      0.00
egress                                        12        0.7      0.00
combiner                                       7        0.4      0.00
crossings                                      6        0.4      0.00
output SRAM wrappers                           5        0.4      0.00
pass-through registers                         5        0.3      0.00
registers and AHB                              3        0.2      0.00
========================================  ======  =========  ========

Hold cells by class

========================================  ======  =========  ========
Hold cells by class                        cells   area um2  power mW
========================================  ======  =========  ========
macro inputs                                2381      179.7      0.21
port inputs                                 1485      132.1      0.30
scan shift                                   247       14.7      0.01
functional                                    49        3.0      0.01
scan and functional                            1        0.1      0.00
========================================  ======  =========  ========

Placed standard cells, tap and fill cells aside: 62154 (limit 66000)
