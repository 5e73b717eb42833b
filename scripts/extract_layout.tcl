# Parasitics of the routed layout by the kit's extraction rules, with the vias' resistance
# The open extractor runs this from the layout's DEF, and writes the parasitics that sign-off's extraction writes;
# the place-and-route tool's extraction leaves the vias' resistance out even where the technology gives it
# (tools/README.rst).

source flow/settings.tcl
source scripts/read_layout.tcl
source scripts/via_resistance.tcl

puts "[set_via_resistance $platform_dir/setRC.tcl] via layers priced from the kit's RC settings"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(CHECK_SPEF)
