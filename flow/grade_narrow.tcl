# Settings of the derivative are_top_narrow that differ from release 1.1's: release 1.2 in a narrower outline at
# the same height, with spare cells in its base. Its period, placement, clock tree and routing are release 1.1's.
# The specification's section "Derivative in a narrower outline" derives these figures.

# Outline
# The switch's slot is 275.56 um wide. The die keeps release 1.1's margins and height, and its core is the widest
# whole number of sites (which is also the macros' x grid) that leaves the die within the slot. The pass-through
# columns and quads keep their widths, so the center column gives up the whole difference.
set die_width_limit 275.56
set core_width [expr {floor(($die_width_limit - 2 * $core_margin_x) / $macro_x_grid + 1e-9) * $macro_x_grid}]
set outline_aspect [expr {($core_width + 2 * $core_margin_x) / ($core_height + 2 * $core_margin_y)}]
# The frozen core holds the counted cell and macro area of release 1.2's netlist at this share (release 1.1: 52%).
set core_utilization 0.58

# Clock tree
# The rows beside the output macros keep 4.1 um in place of release 1.1's 19.4 um, so placement left the gates of
# the four upper ingress macros 117 to 178 um below their clock pins, in the center column, and the buffers at
# the pins read 69.7 to 91.6 ps (run n1). Each of those gates drives its macro alone, so it stands beside the
# buffer at the pin, and the trunk carries the clock there.
set macro_gate_at_pin 1
# The trunk balance slowed a level-two node to a BUFx12f at 34 ps on the estimates, and the routed net read
# 44.9 ps at a load 48 um away (run n1), so the balance keeps 30 ps, as the 1 GHz grade's does.
set balance_slew 30.0
# A level-two node at full size reached 86 um to a load in the east pass-through column and read 42.3 ps there
# (run n1), so a branch that reaches farther than 80 um takes a repeater.
set trunk_reach 80.0

# Spare cells
# The 1 GHz grade's kit, grid and reach (the specification's section on spare cells), which hold at 850 MHz too,
# since every kind drives at least 7.9 fF within a 60 ps transition at SS, whatever the clock.
source [file join [file dirname [info script]] spare_kit.tcl]
