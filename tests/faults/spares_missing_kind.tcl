# Fault for the spare check: the layout without any spare of one kind of the kit

source flow/settings.tcl
source scripts/read_layout.tcl

set kind $::env(FAULT_SPARE_KIND)
set doomed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp "^spare_\\d+_${kind}_\\d+\$" [$inst getName]]} {
    lappend doomed $inst
  }
}
if {![llength $doomed]} {
  error "no spare of kind $kind in the layout"
}
# The spare stage marks its cells and tie nets do-not-touch, which the database also holds against deletion, so
# the marks come off for the deletion and go back on the nets after it.
set kept_nets {}
foreach inst $doomed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend kept_nets $net
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $kept_nets] {
  $net setDoNotTouch 1
}
puts "removed [llength $doomed] spares of kind $kind"
write_db $::env(FAULT_LAYOUT)
