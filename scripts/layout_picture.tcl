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

# Cells to mark, by name patterns, each later pattern in the next colour. Marks need the viewer's window, so
# such a picture is drawn with -gui.
if {[info exists ::env(PICTURE_MARK)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    set group -1
    foreach pattern $::env(PICTURE_MARK) index [lsearch -all $::env(PICTURE_MARK) *] {
      if {[string match $pattern [$inst getName]]} {
        set group $index
      }
    }
    if {$group >= 0} {
      gui::highlight_inst [$inst getName] $group
    }
  }
}

# About 1000 pixels across the die, or PICTURE_PIXELS, or as many across the given area (x0 y0 x1 y1 in um)
set pixels [expr {[info exists ::env(PICTURE_PIXELS)] ? $::env(PICTURE_PIXELS) : 1000}]
if {[info exists ::env(PICTURE_AREA)]} {
  set area $::env(PICTURE_AREA)
  set width [expr {[lindex $area 2] - [lindex $area 0]}]
  lappend options -area $area
} else {
  set die [[ord::get_db_block] getDieArea]
  set width [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
save_image -resolution [expr {$width / double($pixels)}] {*}$options $::env(PICTURE_PNG)
exit
