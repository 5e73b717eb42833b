# Hand-off constraints of one mode and corner, read without the sign-off helper on the hand-off netlist and SPEF

source flow/settings.tcl
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set view_dir $::env(HANDOFF_DIR)
set report_dir $view_dir/reports
file mkdir $report_dir

# The constraints must need nothing of the flow's environment.
unset -nocomplain ::env(SIGNOFF_MODE) ::env(SIGNOFF_ROLE) ::env(SIGNOFF_CORNER) ::env(FLOW_DIR)

foreach library [dict get [list SS $slow_libs FF $fast_libs] $corner] {
  read_liberty $library
}
read_verilog $view_dir/are_top.v
link_design are_top
read_spef $view_dir/are_top_$corner.spef
read_sdc $view_dir/are_top_${mode}_$corner.sdc
set flow_corner $corner
source $view_dir/derate.tcl

# Setup and hold, with the worst path of each group in full
set report $report_dir/timing_${mode}_$corner.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report
puts [format "timing %s %s: setup %.1f ps, hold %.1f ps" $mode $corner [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
