# Scan swap: every flop becomes its scan twin, with its enable on scan_en

source [file join [file dirname [info script]] common.tcl]

open_stage 3_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
  error "$scan_enable_port drives no net"
}

# Swap
# A twin keeps the flop's name, place and D, CLK and QN nets. Its SI pin stays open until the chains
# are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]*x\d+)_ASAP7_75t_(\w+)$} $master_name -> plain vt]} {
    continue
  }
  if {![dict exists $scan_twins $plain]} {
    error "[$inst getName] is a $master_name, which has no scan twin"
  }
  set twin [$db findMaster [dict get $scan_twins $plain]_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set status [$inst getPlacementStatus]
  set orientation [$inst getOrient]
  lassign [$inst getLocation] x y
  $inst rename ${name}_plain
  set scan_inst [odb::dbInst_create $block $twin $name]
  if {$status in {PLACED FIRM LOCKED}} {
    $scan_inst setOrient $orientation
    $scan_inst setLocation $x $y
    $scan_inst setPlacementStatus $status
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  incr swapped
}
puts "swapped $swapped flops to scan twins"

# Every register must now be a scan flop or a clock gate.
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
    error "[$inst getName] ([[$inst getMaster] getName]) is left without scan"
  }
}

global_connect
check_supplies

save_stage 4_scan
