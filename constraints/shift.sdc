# are_top scan shift mode (times in ps, loads in fF)

set shift_period 10000.0

# Clocks
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name fab_clk -period $shift_period [get_ports fab_clk]
set_clock_uncertainty -setup 120 [get_clocks {core_clk fab_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

# Scan enable
# Sign-off holds scan_en high in this mode. The flow leaves it free, as in the functional constraints.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]
set_max_transition 80 [current_design]
set_max_transition -clock_path 40 [all_clocks]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set fabric_reference [at_mean_arrival fab_clk]

# Fabric clock ports
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[23]}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[23]}]
set_input_delay {*}$fabric_reference -max 3000 $fabric_inputs
set_input_delay {*}$fabric_reference -min 0 $fabric_inputs
set_output_delay {*}$fabric_reference -max 3000 $fabric_outputs
set_output_delay {*}$fabric_reference -min 0 $fabric_outputs

# Core clock ports
set asynchronous_inputs [get_ports {core_rst_n fab_rst_n}]
set other_names [lmap port [concat $fabric_inputs $fabric_outputs $asynchronous_inputs] { get_full_name $port }]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni $other_names} { lappend core_inputs $port }
}
set core_outputs {}
foreach port [all_outputs] {
  if {[get_full_name $port] ni $other_names} { lappend core_outputs $port }
}
set_input_delay {*}$core_reference -max 3000 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 3000 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# Scan enable
# The enable serves both domains, so it arrives against each clock. In the flow, where it is free, each arrival
# counts only for the registers and clock gates of its own clock.
set_input_delay {*}$fabric_reference -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_reference -min 0 -add_delay [get_ports scan_en]
if {![info exists ::env(SIGNOFF_MODE)]} {
  # The enable's arrival against the other clock is timed by that clock's own delay above.
  set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks fab_clk]
  # As above, from the fabric side.
  set_false_path -from [get_clocks fab_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
}

# Clock crossings
# No chain mixes the clocks, but the functional handshakes between them stay in the netlist. We bound them as
# in the functional mode, without latency, and drop hold, which no asynchronous capture can have.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Hold between the asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Asynchronous resets
# Each reset enters its domain through a reset synchronizer, so its arrival has no relation to the clock. The
# zero input delay only gives the timer a start, and the bound then covers the wire and buffers to the first
# stage like a crossing.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock fab_clk [get_ports fab_rst_n]
set_max_delay 1000 -ignore_clock_latency -from $asynchronous_inputs
# An asynchronous input has no hold relation to the capturing clock.
set_false_path -hold -from $asynchronous_inputs

source constraints/derate.tcl
