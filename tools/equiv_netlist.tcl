# Netlist copy for the equivalence check: no scan outputs and no tap cells

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(EQUIV_ODB)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "${scan_out_port}\\\[*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells [list $tap_cell] $::env(EQUIV_NETLIST)
