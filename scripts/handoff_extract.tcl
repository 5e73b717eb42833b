# Parasitics of the routed block at one corner, by the router's extraction

source scripts/handoff_session.tcl

# ASAP7's rules hold a single model (DensityModel 0), so both corners are extracted from it and their SPEF
# files are equal. The kit's RC settings give the session's estimates their values; the router's extraction
# takes no via resistance from them, so these SPEF files price every via at zero, as the ECO round's do
# (tools/README.rst).
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF_OUT)
