# Estimates by the kit's extraction rules, which price each wire on the layers that routing will likely give it,
# instead of the average wire of setRC.tcl
proc use_extraction_rules {} {
  set_extraction_rules_file -flow $::platform_dir/rcx_patterns.rules
}
