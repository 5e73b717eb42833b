# Fault for the floorplan check: one scan flop's enable taken through an inverter

source flow/settings.tcl
source scripts/read_layout.tcl

set block [ord::get_db_block]
set victim NULL
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set victim $inst
    break
  }
}
if {$victim eq "NULL"} {
  error "no scan flop in the layout"
}
set enable [$victim findITerm SE]
set net [$enable getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] fault_inverter]
$inverter setLocation {*}[$victim getLocation]
$inverter setPlacementStatus PLACED
set inverted [odb::dbNet_create $block fault_inverted_enable]
$enable disconnect
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted
$enable connect $inverted
puts "inverted the enable of [$victim getName]"
write_db $::env(FAULT_LAYOUT)
