# Settings of the derivative are_top_sram128 that differ from release 1.1's: the floorplan of its 16 ingress
# halves and the spare cells of its base. Its period, placement, clock tree and routing are release 1.1's.

# Floorplan
# The specification's section "Derivative with 256x128 ingress SRAMs" derives these widths. Each child's two
# halves stand side by side in one level of a quad column, low half to the west, with their pin edges facing the
# column's channel, which holds the two children's wrappers and half of the quad's first select level. The
# quad's two columns stand back to back across a seam, whose rows keep the pass-through hop's repeaters, two to a
# row at most, clear of the macros' halos and the seam's end taps.
set ingress_half_pattern {u_sram_in\.u_macro_(low|high)$}
set half_channel_width 10.8
set quad_seam_width 6.48
# The frozen core holds the derivative's counted cell and macro area at this share (release 1.1: 52%).
set core_utilization 0.52

# Detailed placement
# After placement 29 endpoints failed by up to 55 ps (run d1): the write enables of the east quad's upper
# halves, whose channels stand 20 um farther out than release 1.1's, and the lanes behind the fanout buffers of
# the combiner's load flags. The repair of a few cells at a time changed none of them, so the placement's repair
# sizes and buffers all cells together, as the 1 GHz grade's does for the same two classes, with the x3 and x4
# flops kept out.
set repair_setup_scope all
set repair_setup_kept_cells {SDFHx3_* SDFHx4_* SDFLx3_* SDFLx4_*}

# Spare cells
# The 1 GHz grade's kit, grid and reach (the specification's section on spare cells), which hold at 850 MHz too,
# since every kind drives at least 7.9 fF within a 60 ps transition at SS, whatever the clock.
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
# Global placement leaves registers over the halves, and legalizing moves some into the seams, which hold no
# cluster (run d2), so the spare stage counts them where they will land.
set spare_registers_off_macros 1
