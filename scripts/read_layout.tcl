# Layout under check, from its database or its DEF

set layout $::env(CHECK_LAYOUT)
if {[file extension $layout] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
