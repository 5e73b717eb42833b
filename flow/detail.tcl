# Detailed placement with design and setup repair

source [file join [file dirname [info script]] common.tcl]

open_stage 5_place
estimate_parasitics -placement

repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin

# Setup repair leaves some new nets over the slew limit.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement

# Checks
global_connect
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $flow_dir/reports/detail_$net.rpt
}
check_macros
check_placement -verbose -report_file_name $flow_dir/reports/detail_placement.rpt
check_constraints $flow_dir/reports/detail_check_setup.txt

save_stage 6_detail
