# Parasitics of the routed layout by the kit's extraction rules

source flow/settings.tcl
source scripts/read_layout.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(CHECK_SPEF)
