# Parasitics of the routed block at one corner, by the router's extraction

source scripts/handoff_session.tcl

# ASAP7's rules hold a single model (DensityModel 0), so both corners are extracted from it and their SPEF
# files are equal. The kit's RC settings are loaded as in the ECO round. The router's extraction takes no via
# resistance from them or from the technology (tools/README.rst), so these SPEF files read some clock slews lower
# than sign-off's extraction (README, open items).
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF_OUT)
