# Share of the clock trunks' routed wire on M6 and M7

source flow/common.tcl
source scripts/read_layout.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Limit of the specification
set required_layers {M6 M7}
set share_limit 95.0

# Wire length of a net by layer, in database units
proc layer_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $lengths }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$opcode in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      # Branches that start at an earlier point are not decoded here, so the check stops rather than
      # miss their first segment. The router and the DEF reader write every segment as a path of its own.
      error "wire of [$net getName] has a branch that this check does not decode"
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {[llength $last]} {
        lassign $last last_x last_y
        dict incr lengths $layer [expr {abs($x - $last_x) + abs($y - $last_y)}]
      }
      set last [list $x $y]
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      # A via keeps the point and moves the path to the layer that it reaches.
      set layer [[$decoder getLayer] getName]
    }
  }
  return $lengths
}

# Trunk nets
# From the clock port the walk passes buffers and inverters only. A net of the walk that feeds at least one
# buffer or inverter is a trunk net, and a net that feeds only clock gates, registers and macros is a leaf net.
# The trunk thus ends at the inputs of the last level of buffers, and nets behind clock gates are never trunk.
set failed 0
foreach clock_port {core_clk fab_clk} {
  set bterm [$block findBTerm $clock_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "CHECK trunk_m6_m7_pct_$clock_port none $share_limit FAIL"
    puts "no net on port $clock_port"
    set failed 1
    continue
  }
  set pending [list [$bterm getNet]]
  set seen {}
  set trunk_nets {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![repeater [$iterm getInst]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
      }
    }
    if {[llength $next]} {
      lappend trunk_nets $net
      lappend pending {*}$next
    }
  }

  set totals {}
  foreach net $trunk_nets {
    dict for {layer length} [layer_lengths $net] {
      dict incr totals $layer $length
    }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $totals]]
  set upper 0
  foreach layer $required_layers {
    if {[dict exists $totals $layer]} { incr upper [dict get $totals $layer] }
  }
  set by_layer [lmap layer [lsort -dictionary [dict keys $totals]] { format "%s %.1f" $layer [expr {[dict get $totals $layer] / double($dbu)}] }]
  puts "$clock_port trunk: [llength $trunk_nets] nets, [format %.1f [expr {$total / double($dbu)}]] um ([join $by_layer {, }])"
  if {$total == 0} {
    puts "CHECK trunk_m6_m7_pct_$clock_port none $share_limit FAIL"
    puts "$clock_port has no routed trunk wire"
    set failed 1
    continue
  }
  set share [expr {100.0 * $upper / $total}]
  set verdict [expr {$share >= $share_limit ? "PASS" : "FAIL"}]
  if {$verdict ne "PASS"} { set failed 1 }
  puts [format "CHECK trunk_m6_m7_pct_%s %.2f %.0f %s" $clock_port $share $share_limit $verdict]
}

if {$failed} { exit 1 }
