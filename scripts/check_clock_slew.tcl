# Transition at every pin of the clock trees, at one corner and in one mode

source scripts/timing_session.tcl

# Limit of the specification
set limits [open signoff/are_top.limits.toml]
regexp -line {^clock_slew_ps\s*=\s*([0-9.]+)} [read $limits] -> limit
close $limits

# Clock tree pins
# From each clock port the walk takes every load of each net, and goes on through each output that the timer
# counts as part of the clock network, as buffers, inverters and clock gates have. Register and macro clock
# pins end it, since their outputs are data.
set tree_pins {}
foreach clock_port {core_clk fab_clk} {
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

# A register that no tree reaches would leave its clock pin unjudged.
set unreached {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $tree_pins [get_full_name $pin]]} { lappend unreached [get_full_name $pin] }
}
if {[llength $unreached]} {
  puts "CHECK clock_slew_ps_${mode}_$corner none $limit FAIL"
  error "[llength $unreached] register clock pins are on no clock tree, such as [lindex $unreached 0]"
}

# Slews against the limit
set worst 0.0
set worst_pin ""
set over 0
dict for {name pin} $tree_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $limit} {
    incr over
    if {$over <= 10} { puts [format "over: %s %.1f ps" $name $slew] }
  }
}

puts "$mode $corner: [dict size $tree_pins] clock tree pins, $over over $limit ps, worst $worst_pin"
set verdict [expr {$over == 0 ? "PASS" : "FAIL"}]
puts [format "CHECK clock_slew_ps_%s_%s %.1f %s %s" $mode $corner $worst $limit $verdict]
if {$verdict ne "PASS"} { exit 1 }
