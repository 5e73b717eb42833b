# Picture of the routed block for the README

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply nets and the M8 and M9 straps would cover the rest, and the signal wires hide the cells, so they are
# left out. Of the wires only the clock nets on M6 and M7 are drawn, which is the clock trunk. M1 stays on for
# the cells' own shapes.
set hidden {Nets/Power Nets/Ground Nets/Signal Instances/Physical/* Misc/Instances/Names}
foreach layer {M2 M3 M4 M5 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  lappend hidden Layers/$layer
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
lappend options -display_option [list "Misc/Detailed view" true]

# About 1000 pixels across the die
set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 1000.0}] {*}$options $::env(PICTURE_PNG)
