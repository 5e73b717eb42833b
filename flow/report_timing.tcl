# Placed timing of one mode at the slow corner

source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
open_stage 6_detail $mode
estimate_parasitics -placement

puts "timing: mode $mode, corner $flow_corner, placed, estimated wires"
puts [format "timing: setup wns %.1f ps, tns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -violators
