# Fill and the final database, DEF and netlist of the routed design

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage 9_route

# Fill
filler_placement $fill_cells
global_connect

# Checks
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $flow_dir/reports/final_$net.rpt
}
check_macros
check_placement -verbose -report_file_name $flow_dir/reports/final_placement.rpt

save_stage 10_final
write_verilog -remove_cells $netlist_removed_cells $flow_dir/10_final.v
