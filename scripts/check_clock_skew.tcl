# Core clock skew over its registers and macros, at one corner

source scripts/timing_session.tcl

# Limit of the specification
set limit 80.0

# Latest arrival of the rising edge at each clock pin, with the corner's derates, and its spread over the pins
set latest {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  dict set latest [get_full_name $pin] [get_property $pin arrival_max_rise]
}
if {[dict size $latest] < 2} {
  puts "CHECK core_clock_skew_ps_$corner none $limit FAIL"
  error "core_clk reaches [dict size $latest] register clock pins"
}
set ranked [lsort -real -stride 2 -index 1 $latest]
lassign [lrange $ranked 0 1] early_pin early
lassign [lrange $ranked end-1 end] late_pin late

set skew [expr {$late - $early}]
puts [format "%s: %d clock pins, latency %.1f ps at %s to %.1f ps at %s" $corner [dict size $latest] $early $early_pin $late $late_pin]
set verdict [expr {$skew <= $limit ? "PASS" : "FAIL"}]
puts [format "CHECK core_clock_skew_ps_%s %.1f %.0f %s" $corner $skew $limit $verdict]
if {$verdict ne "PASS"} { exit 1 }
