# Hold endpoints that meet by a narrow margin, at one corner

# Port paths count from the tree's mean arrival, as in sign-off, so the constraints take the tree's reference pins.
set ::clock_tree_built 1
source scripts/timing_session.tcl

set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "%s: worst hold slack %.1f ps" $corner $worst]

# Endpoints under each margin, by path group
foreach margin {5 10} {
  with_output_to_variable text {
    report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin -format end
  }
  set count 0
  set groups {}
  set group none
  foreach line [split $text \n] {
    if {[regexp {^min_delay/hold group (\S+)} $line -> group]} continue
    if {[regexp {\((MET|VIOLATED)\)\s*$} $line]} {
      incr count
      dict incr groups $group
    }
  }
  puts "REPORT hold_endpoints_under_${margin}ps_$corner $count ([join [lmap {name number} $groups { string cat "$name $number" }] {, }])"
}

set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
puts [format "CHECK hold_slack_ps_%s %.1f 0 %s" $corner $worst $verdict]
if {$verdict ne "PASS"} { exit 1 }
