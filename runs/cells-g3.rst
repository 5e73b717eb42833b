Placed standard cells of final.odb, with power from instances.tsv.
Written by scripts/report_cell_classes.tcl.

Class

========================================  ======  =========  ========
Class                                      cells   area um2  power mW
========================================  ======  =========  ========
other logic                                24864     2434.5      3.78
repair cells                               16595     1367.2      4.65
registers                                  10247     3958.2      7.51
tap cells                                   9108      265.6      0.00
hold cells                                  8309      574.9      0.88
pass-through repeaters                      2304      335.9      3.92
port buffers                                1298       91.4      0.37
clock gates                                  681      476.6      2.25
clock tree buffers                           638      162.4      6.87
placed cells, taps aside                   64936     9401.1     30.24
========================================  ======  =========  ========

Repair cells by kind

========================================  ======  =========  ========
Repair cells by kind                       cells   area um2  power mW
========================================  ======  =========  ========
inverters                                   6611      410.4      1.20
load-slew buffers                           6026      572.8      2.34
buffers                                     3858      377.5      1.09
others                                       100        6.4      0.03
========================================  ======  =========  ========

Repair cells by source

========================================  ======  =========  ========
Repair cells by source                     cells   area um2  power mW
========================================  ======  =========  ========
ingress units                               3722      314.3      0.61
ports                                       2500      257.9      0.61
FP32 lanes                                  1966      137.9      0.89
other cells outside the units               1688      124.8      0.42
quad selects                                1531      153.5      0.77
tracker                                     1211       81.1      0.01
input SRAM wrappers                         1172       72.9      0.09
port buffers                                 748       46.0      0.36
hold cells                                   705       63.8      0.18
pass-through registers                       590       51.6      0.65
egress                                       386       31.0      0.01
combiner                                     195       18.5      0.03
crossings                                    106        8.4      0.00
registers and AHB                             54        3.9      0.00
output SRAM wrappers                          19        1.4      0.01
reset synchronizers                            2        0.1      0.00
========================================  ======  =========  ========

Hold cells by source

========================================  ======  =========  ========
Hold cells by source                       cells   area um2  power mW
========================================  ======  =========  ========
port buffers                                2651      197.3      0.44
ingress units                               1905      121.7      0.07
input SRAM wrappers                         1587      115.1      0.08
ports                                        826       58.7      0.13
FP32 lanes                                   590       35.4      0.08
tracker                                      254       15.3      0.00
other cells outside the units                232       15.6      0.07
egress                                       107        6.4      0.00
combiner                                      69        4.1      0.00
crossings                                     55        3.3      0.00
pass-through registers                        15        0.9      0.00
registers and AHB                             14        0.8      0.00
output SRAM wrappers                           4        0.2      0.00
========================================  ======  =========  ========

Hold cells by class

========================================  ======  =========  ========
Hold cells by class                        cells   area um2  power mW
========================================  ======  =========  ========
port inputs                                 3444      253.6      0.57
macro inputs                                2919      203.5      0.17
scan shift                                  1146       68.6      0.05
functional                                   619       36.3      0.03
port outputs                                 156       11.4      0.06
scan and functional                           25        1.6      0.00
========================================  ======  =========  ========

Placed standard cells, tap and fill cells aside: 64936 (limit 60000)
