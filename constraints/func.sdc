# are_top functional mode (times in ps, loads in fF)

# Core period of the speed grade, 850 MHz unless the grade's run sets it
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 1176.5
}
set fabric_period 4000.0

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock
create_clock -name fab_clk -period $fabric_period [get_ports fab_clk]
set_clock_uncertainty -setup 120 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Scan enable
# Sign-off holds scan_en low in this mode. The flow leaves it free, so that placement and repair also see the
# shift paths and the enable's own tree at the functional clock.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]
set_max_transition 80 [current_design]
set_max_transition -clock_path 40 [all_clocks]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set fabric_reference [at_mean_arrival fab_clk]

# Child links
set child_inputs [get_ports {child_flit_valid[*] child_flit_data[*] child_flit_slot[*] child_flit_row[*] child_flit_half[*]}]
set_input_delay {*}$core_reference -max 640 $child_inputs
set_input_delay {*}$core_reference -min 0 $child_inputs
set_output_delay {*}$core_reference -max 590 [get_ports {child_credit[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {child_credit[*]}]

# Parent port
set parent_outputs [get_ports {parent_valid parent_data[*] parent_slot[*] parent_row[*] parent_abort}]
set_output_delay {*}$core_reference -max 470 $parent_outputs
set_output_delay {*}$core_reference -min 0 $parent_outputs
set_input_delay {*}$core_reference -max 530 [get_ports parent_ready]
set_input_delay {*}$core_reference -min 0 [get_ports parent_ready]

# Pass-through bus
set_input_delay {*}$core_reference -max 530 [get_ports {pass_in[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports {pass_in[*]}]
set_output_delay {*}$core_reference -max 530 [get_ports {pass_out[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {pass_out[*]}]

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_reference -max 1600 $ahb_inputs
set_input_delay {*}$fabric_reference -min 0 $ahb_inputs
set_output_delay {*}$fabric_reference -max 1600 $ahb_outputs
set_output_delay {*}$fabric_reference -min 0 $ahb_outputs

# Scan ports
# Chains 0 to 22 are on the core clock and chain 23 on the fabric clock. After stitching, each scan_out is
# driven by a functional register, so it is held to half a period here as well as in shift mode.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]
  scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
  scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22]}]
set_input_delay {*}$core_reference -max [expr {$core_period / 2}] $core_scan_in
set_input_delay {*}$core_reference -min 0 $core_scan_in
set_output_delay {*}$core_reference -max [expr {$core_period / 2}] $core_scan_out
set_output_delay {*}$core_reference -min 0 $core_scan_out
set_input_delay {*}$fabric_reference -max [expr {$fabric_period / 2}] [get_ports {scan_in[23]}]
set_input_delay {*}$fabric_reference -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$fabric_reference -max [expr {$fabric_period / 2}] [get_ports {scan_out[23]}]
set_output_delay {*}$fabric_reference -min 0 [get_ports {scan_out[23]}]

# The enable is static in operation and settles before the first capture edge, so it gets no external delay
# here; its shift budget is in the shift constraints. It serves both domains, so it arrives against each clock,
# and in the flow, where it is free, each arrival counts only for the registers and clock gates of its clock.
set_input_delay {*}$core_reference -max 0 [get_ports scan_en]
set_input_delay {*}$core_reference -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_reference -max 0 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_reference -min 0 -add_delay [get_ports scan_en]
if {![info exists ::env(SIGNOFF_MODE)]} {
  # The enable's arrival against the other clock is timed by that clock's own delay above.
  set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks fab_clk]
  # As above, from the fabric side.
  set_false_path -from [get_clocks fab_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
}

# Clock crossings
# Both crossings are four-phase handshakes whose data is held until a synchronized request takes it, so only
# the data's skew against the request matters. We bound every path between the clocks without latency and
# drop hold, which no asynchronous capture can have.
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
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
# An asynchronous input has no hold relation to the capturing clock.
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

source constraints/derate.tcl
