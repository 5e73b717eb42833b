# Share of SLVT cells in the layout

source flow/settings.tcl
source scripts/read_layout.tcl

# Only cells with a signal pin count, so taps, fill and decap cells, which have no function, are left out of
# both sides of the share.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set has_signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} { set has_signal 1 }
  }
  if {!$has_signal} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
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
