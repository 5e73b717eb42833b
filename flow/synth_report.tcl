# Cell count and area of the synthesized netlist by top-level unit, and the share of each threshold flavour

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $design_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set units {}
set areas {}
set flavours {}
set total 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set unit [expr {[regexp {^(.*?u_[^./]+)[./]} $name -> head] ? $head : "(top)"}]
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict incr units $unit
  dict set areas $unit [expr {([dict exists $areas $unit] ? [dict get $areas $unit] : 0) + $area}]
  set flavour [expr {[$master isBlock] ? "macro" : [lindex [split [$master getName] _] end]}]
  dict incr flavours $flavour
  incr total
}

set file [open $::env(UNIT_REPORT) w]
puts $file [format "%-24s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $units]] {
  puts $file [format "%-24s %8d %12.1f" $unit [dict get $units $unit] [dict get $areas $unit]]
}
puts $file [format "%-24s %8d %12.1f" total $total [tcl::mathop::+ {*}[dict values $areas]]]
puts $file ""
puts $file [format "%-24s %8s %8s" flavour cells share]
foreach flavour [lsort [dict keys $flavours]] {
  puts $file [format "%-24s %8d %7.1f%%" $flavour [dict get $flavours $flavour] [expr {100.0 * [dict get $flavours $flavour] / $total}]]
}
close $file

set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
if {$slvt > $slvt_share_limit * $total} {
  error [format "SLVT cells are %.1f%% of the netlist, over the limit of %.0f%%" [expr {100.0 * $slvt / $total}] [expr {100 * $slvt_share_limit}]]
}
