# Global placement, timing-driven, then scan stitching by location

source [file join [file dirname [info script]] common.tcl]

open_stage 4_scan

global_placement -timing_driven -density $place_density -random_seed $place_seed

source [file join [file dirname [info script]] scan_stitch.tcl]

# Stitching wrote new nets, so the placement is refined with them.
global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed

# The pass-through registers, fixed at the floorplan, may now be resized and legalized.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

write_verilog $flow_dir/5_place.v
save_stage 5_place
