# Routed block at one corner with its extracted wires

source flow/common.tcl

set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)
switch -- $corner {
  SS { set corner_libs $slow_libs }
  FF { set corner_libs $fast_libs }
  default { error "no libraries for corner $corner" }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach library $corner_libs {
  read_liberty $library
}
read_db $flow_dir/final.odb

# The derates follow flow_corner once no sign-off corner is set, and the constraints hold scan_en at its
# mode's value only when SIGNOFF_MODE is set, as in sign-off's own sessions.
unset -nocomplain ::env(SIGNOFF_ROLE) ::env(SIGNOFF_CORNER)
set flow_corner $corner
set ::clock_tree_built 1
if {[info exists ::env(HANDOFF_MODE)]} {
  set mode $::env(HANDOFF_MODE)
  set ::env(SIGNOFF_MODE) $mode
}
if {[info exists ::env(HANDOFF_SPEF)]} {
  read_spef $::env(HANDOFF_SPEF)
}
