# Timing view of the routed block in one mode and at one corner, or its abstract

source scripts/handoff_session.tcl

if {$::env(HANDOFF_VIEW) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/are_top.lef
} else {
  # The view is written from the hand-off constraints without the input drivers, which the top's own cells
  # replace. With them in, every arc would carry the driver's delay once more.
  set file [open $out_dir/are_top_${mode}_${corner}.sdc]
  set kept {}
  set dropping 0
  foreach line [split [read $file] \n] {
    if {[string match "set_driving_cell *" $line]} {
      set dropping 1
    } elseif {![string match " *" $line]} {
      set dropping 0
    }
    if {!$dropping} { lappend kept $line }
  }
  close $file
  set view_sdc $out_dir/logs/are_top_${mode}_${corner}_view.sdc
  set file [open $view_sdc w]
  puts $file [join $kept \n]
  close $file

  read_sdc $view_sdc
  source constraints/derate.tcl
  write_timing_model -library_name are_top_${mode}_$corner -cell_name are_top $out_dir/are_top_${mode}_$corner.lib
}
