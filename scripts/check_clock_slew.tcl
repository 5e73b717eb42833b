# Transition at every pin of the clock trees, at one corner and in one mode

source scripts/timing_session.tcl

# Limit of the specification
set limits [open signoff/are_top.limits.toml]
regexp -line {^clock_slew_ps\s*=\s*([0-9.]+)} [read $limits] -> limit
close $limits

# Clock tree pins
source scripts/clock_tree_pins.tcl
set tree_pins [clock_tree_pins {core_clk fab_clk}]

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
