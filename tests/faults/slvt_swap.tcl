# Fault for the SLVT check: the layout with two of every five standard cells swapped to their SLVT twins

source flow/settings.tcl
source scripts/read_layout.tcl

set db [ord::get_db]
set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} continue
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t)_(R|L)$} $name -> stem]} continue
  set twin [$db findMaster ${stem}_SL]
  if {$twin eq "NULL" || [incr index] % 5 >= 2} continue
  $inst swapMaster $twin
  incr swapped
}
puts "swapped $swapped cells to SLVT"
write_db $::env(FAULT_LAYOUT)
