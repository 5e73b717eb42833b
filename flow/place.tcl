# Global placement, timing-driven, then scan stitching by location

source [file join [file dirname [info script]] common.tcl]

open_stage 4_scan
foreach net [hold_pass_hop] {
  $net setDoNotTouch 1
}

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

# The quad channels' regions served global placement, which has put each select level in its channel. They go
# now, since the legalizer keeps every other cell out of a region, and the repair buffers on the select's own
# nets must stand beside it.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

write_verilog $flow_dir/5_place.v
save_stage 5_place
