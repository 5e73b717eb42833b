# Spare cells of a base that has them: the kit of each cluster, its tie cells, the grid and the reach. The 1 GHz
# grade and both derivatives source this file from their settings files, at the point where each sets its own
# values, so that a change of the kit is made here once; a base that needs a value of its own sets it after.

# The kit of each cluster and the reach are derived in the specification's section on spare cells. Every kind
# drives at least 7.9 fF within a 60 ps transition at SS, so each register has every kind within 25 um, at 1.0 ns
# and at 850 MHz alike. The kinds that a change most often takes more than once in one place come in pairs, so
# that a first use keeps the reach.
set spare_kit {
  inv INVx2_ASAP7_75t_L 2
  buf BUFx2_ASAP7_75t_L 1
  nand2 NAND2x2_ASAP7_75t_L 1
  nor2 NOR2x2_ASAP7_75t_L 2
  nor3 NOR3x2_ASAP7_75t_L 1
  and2 AND2x2_ASAP7_75t_L 1
  or2 OR2x2_ASAP7_75t_L 2
  ao21 AO21x2_ASAP7_75t_L 2
  oa21 OA21x2_ASAP7_75t_L 1
  xor2 XOR2x2_ASAP7_75t_L 2
}
set spare_tie_low_cell TIELOx1_ASAP7_75t_R
set spare_tie_high_cell TIEHIx1_ASAP7_75t_R
set spare_pitch 30.0
set spare_reach 25.0
set spare_reach_margin 3.0
