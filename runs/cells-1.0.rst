Placed standard cells of final.odb, with power from instances.tsv.
Written by scripts/report_cell_classes.tcl.

Class

========================================  ======  =========  ========
Class                                      cells   area um2  power mW
========================================  ======  =========  ========
repair cells                               29189     2550.8      9.74
other logic                                24091     2225.3      2.94
registers                                  10247     3826.7      7.21
hold cells                                  9856      697.0      1.01
tap cells                                   9108      265.6      0.00
port buffers                                1320       92.3      0.42
clock gates                                  838      586.5      2.69
clock tree buffers                           667      174.5      7.60
placed cells, taps aside                   76208    10152.9     31.61
========================================  ======  =========  ========

Repair cells by kind

========================================  ======  =========  ========
Repair cells by kind                       cells   area um2  power mW
========================================  ======  =========  ========
inverters                                  14214      870.6      2.67
buffers                                    12591     1389.7      5.59
load-slew buffers                           2258      281.7      1.47
others                                       126        8.7      0.01
========================================  ======  =========  ========

Repair cells by source

========================================  ======  =========  ========
Repair cells by source                     cells   area um2  power mW
========================================  ======  =========  ========
ingress units                               6604      562.4      0.92
pass-through registers                      6283      630.0      4.98
FP32 lanes                                  2953      188.7      1.14
hold cells                                  2547      237.0      0.35
quad selects                                2078      202.7      0.87
input SRAM wrappers                         1925      181.3      0.20
other cells outside the units               1874      139.5      0.49
tracker                                     1608      102.3      0.01
port buffers                                1254      139.9      0.25
ports                                        794       65.5      0.46
egress                                       552       42.2      0.01
combiner                                     413       41.2      0.05
crossings                                    224       12.3      0.00
registers and AHB                             63        4.5      0.00
output SRAM wrappers                          14        1.1      0.01
reset synchronizers                            3        0.1      0.00
========================================  ======  =========  ========

Hold cells by source

========================================  ======  =========  ========
Hold cells by source                       cells   area um2  power mW
========================================  ======  =========  ========
port buffers                                2818      240.2      0.51
ingress units                               2689      168.6      0.07
input SRAM wrappers                         1507       92.7      0.04
ports                                       1224       94.3      0.20
FP32 lanes                                   772       48.2      0.13
tracker                                      347       21.1      0.00
other cells outside the units                199       13.2      0.05
egress                                       134        7.9      0.00
crossings                                     71        4.7      0.00
combiner                                      35        2.3      0.00
output SRAM wrappers                          30        1.9      0.01
registers and AHB                             14        0.8      0.00
pass-through registers                        12        0.7      0.00
reset synchronizers                            4        0.3      0.00
========================================  ======  =========  ========

Hold cells by class

========================================  ======  =========  ========
Hold cells by class                        cells   area um2  power mW
========================================  ======  =========  ========
port inputs                                 4041      334.4      0.72
macro inputs                                3883      245.6      0.18
scan shift                                  1337       80.6      0.05
functional                                   522       31.1      0.04
port outputs                                  43        3.1      0.02
scan and functional                           30        2.1      0.00
========================================  ======  =========  ========

Placed standard cells, tap and fill cells aside: 76208 (limit 60000)
