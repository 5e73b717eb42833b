Placed standard cells of final.odb, with power from instances.tsv.
Written by scripts/report_cell_classes.tcl.

Class

========================================  ======  =========  ========
Class                                      cells   area um2  power mW
========================================  ======  =========  ========
other logic                                26532     2512.1      3.92
repair cells                               15852     1269.4      4.35
registers                                  10257     3795.2      7.04
tap cells                                   8684      253.2      0.00
hold cells                                  2974      225.2      0.40
pass-through repeaters                      2304      268.7      3.24
port buffers                                1419      103.3      0.55
clock gates                                  531      371.6      1.96
clock tree buffers                           370      101.4      4.77
placed cells, taps aside                   60239     8647.0     26.23
========================================  ======  =========  ========

Repair cells by kind

========================================  ======  =========  ========
Repair cells by kind                       cells   area um2  power mW
========================================  ======  =========  ========
load-slew buffers                           7088      608.3      2.25
inverters                                   5752      341.7      1.15
buffers                                     2998      318.5      0.94
others                                        14        1.0      0.00
========================================  ======  =========  ========

Repair cells by source

========================================  ======  =========  ========
Repair cells by source                     cells   area um2  power mW
========================================  ======  =========  ========
ingress units                               3517      269.1      0.54
ports                                       2789      294.9      0.77
FP32 lanes                                  2112      143.7      1.03
other cells outside the units               1618      119.0      0.36
tracker                                     1295       82.3      0.01
input SRAM wrappers                         1020       72.4      0.10
port buffers                                 952       64.9      0.42
quad selects                                 848       85.2      0.52
pass-through registers                       595       43.8      0.42
egress                                       374       29.6      0.01
combiner                                     279       26.0      0.05
hold cells                                   232       20.0      0.09
crossings                                     86        6.1      0.00
reset synchronizers                           67        7.2      0.00
registers and AHB                             45        3.3      0.00
output SRAM wrappers                          23        1.9      0.02
========================================  ======  =========  ========

Hold cells by source

========================================  ======  =========  ========
Hold cells by source                       cells   area um2  power mW
========================================  ======  =========  ========
port buffers                                1331      115.4      0.25
ingress units                                774       45.5      0.03
ports                                        479       39.9      0.08
FP32 lanes                                   210       13.1      0.04
egress                                        67        4.2      0.00
tracker                                       48        2.9      0.00
input SRAM wrappers                           26        1.8      0.00
other cells outside the units                 10        0.6      0.00
combiner                                       9        0.6      0.00
crossings                                      7        0.4      0.00
pass-through registers                         6        0.3      0.00
registers and AHB                              6        0.3      0.00
output SRAM wrappers                           1        0.1      0.00
========================================  ======  =========  ========

Hold cells by class

========================================  ======  =========  ========
Hold cells by class                        cells   area um2  power mW
========================================  ======  =========  ========
port inputs                                 1810      155.3      0.33
macro inputs                                 706       42.0      0.05
scan shift                                   377       22.9      0.02
functional                                    81        4.9      0.01
========================================  ======  =========  ========

Placed standard cells, tap and fill cells aside: 60239 (limit 61500)
