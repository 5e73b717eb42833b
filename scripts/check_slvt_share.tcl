# Share of SLVT cells in the layout

source flow/settings.tcl
source scripts/read_layout.tcl
source scripts/slvt_cells.tcl

lassign [slvt_cell_counts [ord::get_db_block]] slvt cells
if {$cells == 0} {
  puts "CHECK slvt_share_pct none [expr {100 * $slvt_share_limit}] FAIL"
  error "no standard cells in $layout"
}

set share [expr {100.0 * $slvt / $cells}]
set limit [expr {100 * $slvt_share_limit}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "CHECK slvt_share_pct %.2f %.0f %s" $share $limit $verdict]
puts "slvt cells $slvt of $cells"
if {$verdict ne "PASS"} { exit 1 }
