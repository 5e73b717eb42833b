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
# Release 1.5's sources left 29 endpoints failing by up to 55 ps after placement (run d1), which the repair of a
# few cells at a time did not change, so its placement repaired all cells together. On the mended sources 26
# endpoints fail by up to 40.9 ps, and the repair of a few cells closes them all with 22 cells changed (run x2),
# where the repair of all cells sized 16,580 and took the layout over its power and cell-area goals and its cell
# cap (run b2). The placement therefore keeps release 1.1's repair of failing paths.

# Clock tree
# The fab_clk pin stands over the west quad's inner high halves, so its root legalizes 14 um from the pin, and
# the port's driver read 41.0 ps at the root's input (run d4). A BUFx12 root has half the BUFx16f's input.
set clock_root_cells {fab_clk BUFx12_ASAP7_75t_SL}
# The fabric registers spread over 134 um of the narrower center column, and the fab_clk top node's net to its
# farthest group read 42.3 ps (run d5), so fab_clk takes one level of two-way cuts.
set trunk_levels {core_clk {4 4} fab_clk {2}}
# Placement left five children's gates 53 to 84 um from their halves' clock pins, and the gate of child 6 read
# 44.1 ps at the buffers of its two pins (run d4), so a gate farther than 45 um gets a repeater halfway to each.
set macro_clock_reach 45.0
# With release 1.1's repair, placement leaves the gates of children 1 and 6 50 to 87 um from their halves' clock
# pins (run x5). Through the repeaters their clocks came 18 and 2 ps after the latest register, and the halves'
# inputs missed hold by 55 and 49 ps after the climbs (run x2). A gate beyond the reach moves to the middle of its
# halves' pins instead and climbs the trunk beside them: every macro's inputs then missed by 24 ps at most, and
# the layout took 4,134 hold cells against run x2's 4,657 (run x5). Moving every macro gate left three children
# without a climb (run x3, on run x1's placement).
set macro_gate_to_pins 1
# The macros' gates climbed the trunk less than release 1.1's: the upper nets read 34.9 to 47.3 ps on the estimates
# with a gate's ICGx8DC clock pin of 5.9 fF, over the 34 ps that a climb may leave, and 1,408 hold cells padded
# the halves' write data (run d6). A macro's gate drives two buffer inputs and its wire only, so it is an ICGx5,
# whose clock pin takes 2.2 fF.
set macro_gate_cell ICGx5_ASAP7_75t_SL

# Spare cells
# The 1 GHz grade's kit, grid and reach (the specification's section on spare cells), which hold at 850 MHz too,
# since every kind drives at least 7.9 fF within a 60 ps transition at SS, whatever the clock.
source [file join [file dirname [info script]] spare_kit.tcl]
# Global placement leaves registers over the halves, and legalizing moves some into the seams, which hold no
# cluster (run d2), so the spare stage counts them where they will land.
set spare_registers_off_macros 1
