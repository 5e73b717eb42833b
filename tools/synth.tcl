# Synthesis of the block for the slow corner

source flow/settings.tcl
set top $::env(DESIGN_TOP)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

foreach library $slow_libs {
  read_liberty $library
}
set_dont_use $synth_dont_use
set_thread_count $::env(FLOW_THREADS)

read_rtl -top $top {*}$::env(DESIGN_FILES)

# Registers keep their names and are neither joined nor inverted, so that scan, equivalence and the RTL check
# can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimized flat, but every cell is named after the module that it serves, so that the units can be
# counted and found in the layout.
set_keep_hierarchy -all -across
# The first level of the bank select keeps its border, so that each quad's select is built from its own
# four SRAMs and can be placed in that quad's channel.
set_keep_hierarchy are_quad_select
set_flatten_separator .

read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -group_path_count 20 > $out_dir/paths.txt
