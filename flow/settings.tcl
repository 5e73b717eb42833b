# Flow settings by stage

# Kit
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} elseif {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  error "settings.tcl: FLOW_HOME is not set; it must name the OpenROAD flow scripts' flow folder, which holds platforms/asap7"
}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram7_256x256 fakeram_256x128}
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]
set slow_libs {}
foreach vt {R L SL} {
  foreach group {AO_*_SS_nldm_211120.lib.gz INVBUF_*_SS_nldm_220122.lib.gz OA_*_SS_nldm_211120.lib.gz
                 SEQ_*_SS_nldm_220123.lib SIMPLE_*_SS_nldm_211120.lib.gz} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list * ${vt}VT] $group]
  }
}
foreach master $macro_masters {
  lappend slow_libs $platform_dir/lib/NLDM/$master.lib
}
set flow_corner SS
set site asap7sc7p5t
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# Synthesis
# Scan flops come in by the scan swap, never from synthesis.
set synth_dont_use [concat $dont_use_cells {SDF*}]
set slvt_share_limit 0.28

# Floorplan
set core_utilization 0.52
set outline_aspect 1.5
# Outline, frozen at RTL freeze: the core holds the counted cell and macro area at 52%, and the die around it
# is 1.5 times as wide as tall, so the side margins are 1.5 times the top and bottom ones.
set core_width 299.700
set core_height 199.800
set core_margin_x 3.240
set core_margin_y 2.160
set pass_column_width 12.96
set quad_channel_width 17.28
set column_gap 1.056
set egress_channel_width 25.92
set macro_row_halo 2.0
set tap_distance 25
set tap_reach 30
set tap_cell TAPCELL_ASAP7_75t_R
set macro_x_grid 0.054
set macro_y_grid 0.048
# Slots of a quad's four macros, in child order, as column and level
set quad_slots {{west lower} {west upper} {east upper} {east lower}}
set pass_prefix u_passthru.
set pass_edge_space 0.432
# Space beyond a grid stack that a pass-through bit keeps: one global-route cell (0.57 um) and the wire's half
# width. A cell row that a stack touches keeps only a track or two for the router, which then counts two bits
# there as overflow, although each has a free track of its own.
set stack_track_clearance 0.62
# Half height of the band at mid-die that the pass-through bus leaves to the quads' read-data crossing
set pass_crossing_half 20.0
# Pass-through hop: driver and repeaters, and the repeaters' space from the output macros. The repeaters are
# inverters, four to a bit, so the east stage sees the bit as before. An INVx6 takes 80% of a BUFx6f's area and a
# third of its internal energy, but passes more of its input's slow edge on: the worst piece reads 74.5 ps at SS.
set pass_driver_cell INVx8_ASAP7_75t_R
set pass_repeater_cell INVx6_ASAP7_75t_L
set pass_repeater_space 2.16
set pass_hop_layer M6
set ingress_index_patterns {{sram_in_?(\d+)} {ingress_?(\d+)} {\[(\d+)\]}}
# Cells of each quad's first select level, quad 0 (children 0 to 3) to the west
set quad_select_pattern {^u_combiner\.g_quad\[(\d)\]\.u_quad_select\.}

# Pins
set signal_layers M2-M7
set clock_layers M2-M7
set pin_layer_horizontal M6
set pin_layer_vertical M5
# North edge stretches as shares of the die width
set north_stretches {
  ahb    0.27 0.36
  clocks 0.37 0.39
  parent 0.40 0.60
  scan   0.62 0.78
}

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m8_width 1.6
set m8_pitch 12.5
set m8_offset 5.0
set m9_width 1.6
set m9_pitch 25.0
set m9_offset 5.0
set macro_grid_halo 2.0
set stack_cut_pitch 0.078
# Six rows of cuts keep the stack's M6 and M7 pads under M6's maximum width of 0.64 um.
set stack_max_rows 6
set m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Scan
set scan_chains {core_clk 23 fab_clk 1}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set asynchronous_inputs {core_rst_n fab_rst_n}
# Length of the chain's path that is taken one clock net at a time
set scan_order_stretch_um 15.0
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

# Placement
set place_density 0.62
set place_seed 42

# Detailed placement
set repair_slew_margin 10
set repair_cap_margin 10
set repair_setup_margin 20
# Cells that the setup repair of the placement may change: those of failing paths, or all
set repair_setup_scope failing
# Cells that this repair may not choose, beside the ones that no step uses
set repair_setup_kept_cells {}
# Sizes, by kind, of the inverters and buffers that drive macro inputs
set macro_driver_cells {INV INVx4 BUF BUFx4}

# Clock tree
# From the tree on, the stages also load the fast corner, so that hold is repaired there too.
set fast_libs {}
foreach vt {R L SL} {
  foreach group {AO_*_FF_nldm_211120.lib.gz INVBUF_*_FF_nldm_220122.lib.gz OA_*_FF_nldm_211120.lib.gz
                 SEQ_*_FF_nldm_220123.lib SIMPLE_*_FF_nldm_211120.lib.gz} {
    lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list * ${vt}VT] $group]
  }
}
foreach master $macro_masters {
  lappend fast_libs $platform_dir/lib/NLDM/$master.lib
}
set clock_ports {core_clk fab_clk}
set trunk_layers M6-M7
set gate_sinks 30
set gate_span 40.0
set leaf_sinks 4
set leaf_span 40.0
set free_leaf_count 6
set free_leaf_span 60.0
set trunk_levels {core_clk {4 4} fab_clk {}}
set trunk_group_leaves 8
set trunk_group_span 70.0
set trunk_load 36.0
set trunk_reach 90.0
set trunk_wire_cap 0.17
set trunk_pin_cap 2.2
set clock_root_inset 2.0
# The clock cells are SLVT: they cut the insertion delay by about a third, and with it the hold padding that the
# derates ask for at the ports. They are about 2% of the cells.
set clock_root_cell BUFx16f_ASAP7_75t_SL
set clock_trunk_cell BUFx16f_ASAP7_75t_SL
set clock_leaf_cell BUFx16f_ASAP7_75t_SL
set clock_free_cell BUFx12f_ASAP7_75t_SL
set clock_gate_cell ICGx8DC_ASAP7_75t_SL
set clock_tree_cells {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_cluster_sinks 20
set balance_cells {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set balance_rounds 3
set balance_tolerance 8.0
set balance_slew 34.0
set port_buffer_cell BUFx2_ASAP7_75t_R
set cts_setup_margin 20
# Macro clocks: hold aimed for at the macros' inputs on the tree's estimates, most trunk stages that a macro's gate
# climbs, and how far ahead of the latest register a macro's clock may arrive at SS, within the skew limit of 80 ps.
# The routed tree reads the lead 8 to 12 ps wider than the estimates (runs w3, w5 and g4), so the budget keeps
# that much under the limit, and some more.
set macro_hold_target 10.0
# Longest way in um from a macro's gate to the buffer at its clock pin; 0 keeps every buffer at its pin
set macro_clock_reach 0
# 1 puts each macro's gate beside the buffer at the macro's clock pin, where the gate drives that macro alone
set macro_gate_at_pin 0
# 1 moves a gate that drives macros' clock pins alone, where placement left it farther than macro_clock_reach
# from one of them, to the middle of those pins
set macro_gate_to_pins 0
set macro_lift_limit 4
set macro_skew_budget 58.0
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
# M6 keeps less in reserve than the others, because most of its wire is long straight runs (the pass-through bus,
# the read-data crossings, the clock trunk) that need room at their ends only, and the grid's stacks are already
# counted as obstructions.
set route_adjustments {M2-M5 0.25 M6 0.10 M7 0.25}
set route_rounds 100
# Setup repair from global routing on aims 50 ps above the clock, and hold repair 10 ps above the hold
# requirement at FF. Both repairs change only what misses its margin, so paths end near it. Sign-off read hold
# at FF 3 to 5 ps tighter than the ECO round, and setup up to 9 ps tighter, against the +35 ps that the release
# asks at SS (runs w2, w4 and w6).
set route_setup_margin 50
set route_hold_margin 10
# Hold kept at the register pins that input ports reach, ahead of the hold repair of routing and of the ECO
# round, by one delay cell at each pin whose setup has room; 0 leaves it to the hold repair
set port_hold_margin 0
set port_hold_setup_room 60.0
set port_hold_cell HB1xp67_ASAP7_75t_R

# Fill and netlist
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set netlist_removed_cells [concat $fill_cells $tap_cell]

# ECO round and final checks
# Margins for the sign-off extraction, which reads some slews 10% above the flow's own
set eco_slew_margin 12
set eco_cap_margin 10
set eco_setup_margin 50
set eco_hold_margin 10
set eco_rounds 3
set data_slew_limit 80.0
set clock_slew_limit 40.0
set trunk_layer_names {M6 M7}
set trunk_share_min 95.0

# Speed grade
# A grade's file changes only what its period needs, after every setting above.
if {[info exists ::env(FLOW_GRADE)]} {
  source [file join [file dirname [info script]] grade_$::env(FLOW_GRADE).tcl]
}
