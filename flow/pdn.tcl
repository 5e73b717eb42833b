# Power grid: M1 and M2 rails, M5 straps over cells and macros, M8 and M9 straps for the top's grid

source [file join [file dirname [info script]] common.tcl]

open_stage 2_floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M6 and M7 carry no straps, because the pass-through bus and the clock trunks need their tracks. M5 reaches M8
# by stacked vias instead.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_max_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m9_cut_pitch

# Macro grid
# The core's M5 straps run over the macros, whose supply pins are M4 bars across their width.
define_pdn_grid -name macros -macro -cells [join $macro_masters |] -halo $macro_grid_halo -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -failed_via_report $flow_dir/reports/pdn_failed_vias.txt

# Grid check
# The platform gives M8 and M9 no resistance, which the grid analysis refuses. These are the extraction rules'.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $flow_dir/reports/pdn_$net.rpt
}

save_stage 3_pdn
