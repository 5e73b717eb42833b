# Picture of the routed block for the README

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution 0.7 $::env(PICTURE_PNG)
