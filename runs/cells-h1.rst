Placed standard cells of final.odb, with power from instances.tsv.
Written by scripts/report_cell_classes.tcl.

Class

========================================  ======  =========  ========
Class                                      cells   area um2  power mW
========================================  ======  =========  ========
other logic                                24875     2340.3      3.94
repair cells                               14979     1195.4      4.11
registers                                  10247     3763.9      6.89
tap cells                                   9108      265.6      0.00
hold cells                                  3613      269.3      0.48
pass-through repeaters                      2304      268.7      3.48
port buffers                                1272       92.5      0.46
clock gates                                  510      356.9      1.91
clock tree buffers                           365       90.0      4.36
placed cells, taps aside                   58165     8377.1     25.63
========================================  ======  =========  ========

Repair cells by kind

========================================  ======  =========  ========
Repair cells by kind                       cells   area um2  power mW
========================================  ======  =========  ========
load-slew buffers                           6709      573.6      2.17
inverters                                   5263      312.6      0.96
buffers                                     2972      306.6      0.98
others                                        35        2.6      0.01
========================================  ======  =========  ========

Repair cells by source

========================================  ======  =========  ========
Repair cells by source                     cells   area um2  power mW
========================================  ======  =========  ========
ingress units                               3319      254.3      0.54
ports                                       2610      273.7      0.72
FP32 lanes                                  1933      130.4      0.93
other cells outside the units               1635      118.1      0.43
tracker                                     1208       77.3      0.01
quad selects                                1040       97.4      0.56
input SRAM wrappers                          963       63.5      0.08
pass-through registers                       591       43.4      0.42
port buffers                                 578       41.8      0.27
egress                                       348       29.1      0.01
hold cells                                   317       27.2      0.10
combiner                                     248       23.3      0.04
reset synchronizers                           84        8.8      0.00
crossings                                     61        3.8      0.00
registers and AHB                             34        2.5      0.00
output SRAM wrappers                          10        0.8      0.01
========================================  ======  =========  ========

Hold cells by source

========================================  ======  =========  ========
Hold cells by source                       cells   area um2  power mW
========================================  ======  =========  ========
port buffers                                1615      137.6      0.29
ingress units                                992       58.4      0.04
ports                                        557       44.7      0.10
FP32 lanes                                   193       12.4      0.04
tracker                                      104        6.4      0.00
input SRAM wrappers                           53        3.7      0.00
egress                                        46        2.7      0.00
crossings                                     21        1.4      0.00
combiner                                      12        0.8      0.00
other cells outside the units                 11        0.7      0.00
registers and AHB                              4        0.2      0.00
pass-through registers                         4        0.2      0.00
output SRAM wrappers                           1        0.1      0.00
========================================  ======  =========  ========

Hold cells by class

========================================  ======  =========  ========
Hold cells by class                        cells   area um2  power mW
========================================  ======  =========  ========
port inputs                                 2172      182.2      0.39
macro inputs                                 917       55.0      0.06
scan shift                                   432       26.2      0.01
functional                                    87        5.6      0.01
scan and functional                            5        0.3      0.00
========================================  ======  =========  ========

Placed standard cells, tap and fill cells aside: 58165 (limit 60000)
