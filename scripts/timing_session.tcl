# Routed layout with extracted parasitics, at one corner and in one mode

source flow/settings.tcl

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
switch -- $corner {
  SS { set libraries $slow_libs }
  FF { set libraries [string map {_SS_ _FF_} $slow_libs] }
  default { error "unknown corner $corner" }
}
foreach library $libraries {
  read_liberty $library
}
source scripts/read_layout.tcl

# The derates follow flow_corner once no sign-off corner is set. The constraints hold scan_en at its mode's
# value only when SIGNOFF_MODE is set. Port delays do not bear on clock slew or latency, so the constraints are
# read without the tree's reference pins.
unset -nocomplain ::env(SIGNOFF_ROLE) ::env(SIGNOFF_CORNER)
set flow_corner $corner
set ::env(SIGNOFF_MODE) $mode
read_sdc constraints/$mode.sdc
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]

# A clock net without parasitics would be timed as if it had no wire, so the session stops at one.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare_clock_drivers {}
foreach line [split $annotation \n] {
  if {![string match " *" $line]} continue
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} { set pin [sta::get_port_pin [get_ports $name]] }
  if {$pin ne "" && [sta::is_clock $pin]} { lappend bare_clock_drivers $name }
}
if {[llength $bare_clock_drivers]} {
  error "[llength $bare_clock_drivers] clock nets have no parasitics in $::env(CHECK_SPEF), such as [lindex $bare_clock_drivers 0]"
}
