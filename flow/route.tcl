# Global route with timing repair on its wires, then detailed route

source [file join [file dirname [info script]] common.tcl]
source tools/route_first.tcl

# Both corners, so that hold is repaired at the fast one too
define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach library $slow_libs {
  read_liberty -corner slow $library
}
foreach library $fast_libs {
  read_liberty -corner fast $library
}
read_db $flow_dir/7_cts.odb
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $trunk_layers

# Global route
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
# The router ends its rounds early once a few gain nothing, which left single tracks of overflow; the rounds are
# given as a number, so that it goes on until none is left.
global_route -congestion_report_file $flow_dir/reports/groute_congestion.rpt -congestion_iterations $route_rounds -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on global routes
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_setup $route_setup_margin
unset_dont_use $hold_delay_cells
use_derates FF
if {$port_hold_margin > 0} {
  lassign [pad_port_hold $port_hold_margin] short padded
  puts "route: $short input port paths under $port_hold_margin ps of hold, $padded padded"
}
repair_hold $route_hold_margin
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_hold $route_hold_margin
use_derates SS
set_dont_use $hold_delay_cells
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/groute_repair_congestion.rpt \
  -congestion_iterations $route_rounds
estimate_parasitics -global_routing
report_worst_slack -max
use_derates FF
report_worst_slack -min
use_derates SS
report_check_types -max_slew -max_capacitance -violators

global_connect
check_supplies
check_placement -verbose -report_file_name $flow_dir/reports/groute_placement.rpt
save_stage 8_groute

# Detailed route
# Clock nets go first and give way last, so that crowded signal nets do not push them into detours.
set clock_nets $clock_ports
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
}
route_first $clock_nets $flow_dir/reports/route_drc.rpt
save_stage 9_route
