# Timing view of one corner and the abstract of the routed block

source flow/common.tcl
set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

# Libraries of the view's corner
set corner_libs {}
set corner_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {R L SL} {
  foreach {group date} $corner_dates {
    set name asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib
    if {[file exists $platform_dir/lib/NLDM/$name.gz]} {
      set name $name.gz
    }
    lappend corner_libs $platform_dir/lib/NLDM/$name
  }
}
foreach master $macro_masters {
  lappend corner_libs $platform_dir/lib/NLDM/$master.lib
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach library $corner_libs {
  read_liberty $library
}
read_db $flow_dir/final.odb
read_spef $::env(HANDOFF_SPEF)

# The view leaves out the input drivers, which the top's own cells replace;
# with them in, every arc would carry the driver's delay once more.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
set flow_corner $corner
read_sdc constraints/func.sdc

write_timing_model -library_name are_top_$corner -cell_name are_top $out_dir/are_top_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/are_top.lef
}
