Placed standard cells of final.odb, with power from instances.tsv.
Written by scripts/report_cell_classes.tcl.

Class

========================================  ======  =========  ========
Class                                      cells   area um2  power mW
========================================  ======  =========  ========
other logic                                26498     2558.5      4.08
repair cells                               15922     1371.5      4.79
tap cells                                  14022      408.9      0.00
registers                                  10257     3788.1      7.06
hold cells                                  4875      366.6      0.61
pass-through repeaters                      2304      268.7      3.37
port buffers                                1313       95.5      0.48
clock gates                                  545      377.6      2.00
clock tree buffers                           409       99.8      4.72
placed cells, taps aside                   62123     8926.4     27.09
========================================  ======  =========  ========

Repair cells by kind

========================================  ======  =========  ========
Repair cells by kind                       cells   area um2  power mW
========================================  ======  =========  ========
load-slew buffers                           6839      671.0      2.44
inverters                                   5848      369.6      1.28
buffers                                     3210      326.1      1.07
others                                        25        4.8      0.01
========================================  ======  =========  ========

Repair cells by source

========================================  ======  =========  ========
Repair cells by source                     cells   area um2  power mW
========================================  ======  =========  ========
ingress units                               3341      289.0      0.55
ports                                       2905      293.0      0.78
FP32 lanes                                  2046      155.9      1.06
other cells outside the units               1719      134.0      0.48
tracker                                     1461       97.2      0.01
quad selects                                1294      149.8      0.70
port buffers                                1077       70.4      0.55
pass-through registers                       594       43.4      0.42
egress                                       393       34.7      0.01
hold cells                                   359       30.0      0.13
input SRAM wrappers                          350       34.8      0.07
combiner                                     229       26.7      0.04
crossings                                     82        6.3      0.00
registers and AHB                             55        4.5      0.00
reset synchronizers                           11        1.2      0.00
output SRAM wrappers                           6        0.5      0.00
========================================  ======  =========  ========

Hold cells by source

========================================  ======  =========  ========
Hold cells by source                       cells   area um2  power mW
========================================  ======  =========  ========
port buffers                                1861      151.3      0.33
ingress units                               1541      105.6      0.06
input SRAM wrappers                          480       37.3      0.03
ports                                        444       36.3      0.08
FP32 lanes                                   360       23.9      0.08
tracker                                       75        4.6      0.00
egress                                        43        2.6      0.00
other cells outside the units                 42        3.2      0.02
combiner                                      10        0.7      0.00
crossings                                      9        0.5      0.00
output SRAM wrappers                           5        0.4      0.00
registers and AHB                              3        0.2      0.00
reset synchronizers                            1        0.1      0.00
pass-through registers                         1        0.1      0.00
========================================  ======  =========  ========

Hold cells by class

========================================  ======  =========  ========
Hold cells by class                        cells   area um2  power mW
========================================  ======  =========  ========
port inputs                                 2305      187.6      0.41
macro inputs                                2040      146.8      0.17
scan shift                                   394       23.9      0.02
functional                                   134        8.1      0.01
scan and functional                            2        0.1      0.00
========================================  ======  =========  ========

Placed standard cells, tap and fill cells aside: 62123 (limit 61500)
