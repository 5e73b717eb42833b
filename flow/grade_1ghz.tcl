# Settings of the 1 GHz speed grade that differ from release 1.1's

# Detailed placement
# At 1.0 ns some fifty endpoints fail after placement, behind the serial fanout buffers of the combiner's load
# flags and behind the long write-enable wires of the east quad's macros. Repair of a few cells at a time
# changes none of them, so the placement's repair sizes and buffers all cells together. Left free, it also took
# 2,300 scan flops to SDFHx4 (run t1), whose clock pin takes 0.58 fF against 0.45 fF, which overloaded clock
# gates and adds clock power, so the x3 and x4 flops stay out of that repair.
set repair_setup_scope all
set repair_setup_kept_cells {SDFHx3_* SDFHx4_* SDFLx3_* SDFLx4_*}

# Clock tree
# The trunk balance slowed a level-two node to a BUFx8 at 34 ps on the estimates, and the routed net read 43.5 ps
# at its repeaters' inputs (run t1), so the balance keeps 30 ps.
set balance_slew 30.0

# Macro clocks
# Placement left child 5's macro gate 98.7 um from the buffer at the macro's clock pin, whose input then read
# 40.3 ps (run t3). The buffer moved halfway read 58.0 ps at the macro's pin (run t4), so a buffer farther than
# 60 um from its gate keeps its place and gets a repeater halfway.
set macro_clock_reach 60.0

# Routing and ECO round
# Sign-off read FF hold 10.6 ps tighter than the ECO round at the child links' input registers (run t1). A round
# margin of 15 ps put a hold cell on the parent's ready input ahead of its split, which took 63 ps from the clock
# gate enables behind it (run t2). So both repairs keep 10 ps, and the input ports' register pins alone get 20 ps
# by a cell at the pin, ahead of the repairs, so that these find nothing to pad on a port's net.
set port_hold_margin 20

# The child links' valid inputs reached the input clock gates' enables 8.6 ps short in the ECO round of run b1
# (sign-off: 9.9 ps), the last part of each link's input gate at the end of four slew repair buffers in series
# (88 ps), which setup repair did not change. The ECO round gives every buffer of such a chain the chain's root
# as its input.
set eco_enable_stars 1

# Spare cells
# The kit, its tie cells, grid and reach (the specification's section on spare cells), written once for every
# base that has spares
source [file join [file dirname [info script]] spare_kit.tcl]

# ECO 2
# The new nets of a metal-only change stay on the lower layers, below the clock trunks on M6 and M7 and the
# pass-through bus on M6, so that M5 and above keep their masks.
set eco2_signal_layers M2-M4
