Placed standard cells of final.odb, with power from instances.tsv.
Written by scripts/report_cell_classes.tcl.

Class

========================================  ======  =========  ========
Class                                      cells   area um2  power mW
========================================  ======  =========  ========
other logic                                29239     2727.8      5.20
repair cells                               14293     1233.5      4.55
registers                                  10257     3817.8      8.35
tap cells                                   9108      265.6      0.00
hold cells                                  4319      351.4      0.55
pass-through repeaters                      2304      268.7      4.01
port buffers                                1897      138.3      0.83
clock gates                                  510      356.9      2.22
clock tree buffers                           384      102.3      5.57
placed cells, taps aside                   63203     8996.7     31.27
========================================  ======  =========  ========

Repair cells by kind

========================================  ======  =========  ========
Repair cells by kind                       cells   area um2  power mW
========================================  ======  =========  ========
load-slew buffers                           6609      634.9      2.77
inverters                                   5144      324.3      0.88
buffers                                     2518      270.3      0.89
others                                        22        3.9      0.01
========================================  ======  =========  ========

Repair cells by source

========================================  ======  =========  ========
Repair cells by source                     cells   area um2  power mW
========================================  ======  =========  ========
ingress units                               3433      312.2      0.74
port buffers                                1979      216.8      0.20
FP32 lanes                                  1965      139.5      1.08
tracker                                     1183       80.2      0.01
ports                                       1082       84.5      0.89
quad selects                                1057      121.6      0.78
other cells outside the units               1021       75.6      0.11
input SRAM wrappers                          890       56.1      0.08
pass-through registers                       600       43.9      0.50
egress                                       340       32.0      0.01
hold cells                                   326       28.0      0.11
combiner                                     207       23.7      0.04
crossings                                     88        7.0      0.00
registers and AHB                             78        6.7      0.01
reset synchronizers                           40        5.4      0.00
output SRAM wrappers                           4        0.2      0.00
========================================  ======  =========  ========

Hold cells by source

========================================  ======  =========  ========
Hold cells by source                       cells   area um2  power mW
========================================  ======  =========  ========
other cells outside the units               1409      131.7      0.30
input SRAM wrappers                         1349      107.4      0.10
ingress units                               1055       78.4      0.06
FP32 lanes                                   272       18.3      0.07
egress                                        71        4.3      0.00
ports                                         56        4.3      0.02
tracker                                       46        2.8      0.00
port buffers                                  19        1.4      0.01
output SRAM wrappers                          17        1.2      0.01
combiner                                      12        0.8      0.00
pass-through registers                         5        0.3      0.00
crossings                                      5        0.3      0.00
registers and AHB                              2        0.1      0.00
reset synchronizers                            1        0.1      0.00
========================================  ======  =========  ========

Hold cells by class

========================================  ======  =========  ========
Hold cells by class                        cells   area um2  power mW
========================================  ======  =========  ========
macro inputs                                2521      195.2      0.23
port inputs                                 1452      134.9      0.30
scan shift                                   264       16.2      0.01
functional                                    81        4.9      0.01
scan and functional                            1        0.1      0.00
========================================  ======  =========  ========

Placed standard cells, tap and fill cells aside: 63203 (limit 66000)
