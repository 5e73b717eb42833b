# Setup and hold repair with the place-and-route tool's own options
#
# Setup repair changes only the cells of the paths that fail (-few_cells). Left to its default, the tool sizes
# every cell of the design together before detailed routing, for slack and area, on paths that met as well:
# in run g3 its detailed placement sized 12,683 cells up where 22 endpoints failed, and the clock tree
# stage added 2,430 buffers for 22 endpoints.
#
# With the scope "all" the tool sizes and buffers every cell together instead. A speed grade takes it for the
# first repair of its placement, where tens of failing endpoints sit behind chains of fanout buffers that no change
# of a few cells mends.
proc repair_setup {margin {scope failing}} {
  if {$scope eq "all"} {
    repair_timing -setup -setup_margin $margin
  } else {
    repair_timing -setup -setup_margin $margin -few_cells
  }
}

# Hold repair pads only the endpoints that miss the margin (-hold_missed_only). By default the tool also pads the
# endpoints that meet it narrowly, for coupling and variation, and aims past the margin: the same 2,474
# endpoints took 6,965 and then 1,245 more delay cells by default (run w1), and 3,683 with the option (run w2).
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
