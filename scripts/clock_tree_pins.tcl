# Pins of the clock trees
# From each clock port the walk takes every load of each net, and goes on through each output that the timer
# counts as part of the clock network, as buffers, inverters and clock gates have. Register and macro clock
# pins end it, since their outputs are data. The result is a dict of full pin name to pin.
proc clock_tree_pins {clock_ports} {
  set tree_pins {}
  foreach clock_port $clock_ports {
    set pending [list [get_ports $clock_port]]
    while {[llength $pending]} {
      set driver [lindex $pending 0]
      set pending [lrange $pending 1 end]
      dict set tree_pins [get_full_name $driver] $driver
      set net [expr {[get_property $driver is_port] ? [get_nets -of_objects $driver] : [get_property $driver net]}]
      if {$net eq ""} continue
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        dict set tree_pins [get_full_name $pin] $pin
        foreach output [get_pins -of_objects [get_property $pin instance] -filter "direction == output"] {
          if {[sta::is_clock $output] && ![dict exists $tree_pins [get_full_name $output]]} { lappend pending $output }
        }
      }
    }
  }
  return $tree_pins
}
