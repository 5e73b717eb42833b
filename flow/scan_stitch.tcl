# Scan stitch by location: chains by clock domain, each a strip of the die from north to south and back

set block [ord::get_db_block]

# Clock domain of a pin: the clock port behind its net, through clock gates and repeaters
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next NULL
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} continue
      set driver [$candidate getInst]
      if {[$driver findITerm CLK] ne "NULL"} {
        set next [$driver findITerm CLK]
      } elseif {[repeater $driver]} {
        set next [repeater_input $driver]
      }
    }
    if {$next eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}

# A flop that captures a crossing or an asynchronous input must not end a chain, or the scan output would load
# a synchronizer's first stage.
proc captures_crossing {inst domain domains} {
  set pending [list [[$inst findITerm D] getNet]]
  set seen {}
  for {set depth 0} {$depth < 12 && [llength $pending]} {incr depth} {
    set next {}
    foreach net $pending {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $::asynchronous_inputs} { return 1 }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[dict exists $domains [$driver getName]]} {
          if {[dict get $domains [$driver getName]] ne $domain} { return 1 }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} { lappend next [$input getNet] }
        }
      }
    }
    set pending $next
  }
  return 0
}

# A tie cell, or a buffer behind one
proc constant_driver {inst} {
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    return 1
  }
  if {![string match BUF* $master]} {
    return 0
  }
  set net [[$inst findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# Domains of the scan flops
set domains {}
set members {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set domain [clock_root [$inst findITerm CLK]]
  if {![dict exists $scan_chains $domain]} {
    error "scan flop [$inst getName] is clocked from '$domain', which has no chains"
  }
  dict set domains [$inst getName] $domain
  lassign [$inst getLocation] x y
  dict lappend members $domain [list $inst $x $y]
}

# Chains
# Each domain's flops are cut into strips of equal count from west to east. A chain runs south along the west
# half of its strip and back north along the east half, so both its ends lie near the scan pins.
set chain 0
set report {}
set scan_order_stretch [expr {round($scan_order_stretch_um * [$block getDbUnitsPerMicron])}]
foreach {domain count} $scan_chains {
  set flops [lsort -integer -index 1 [dict get $members $domain]]
  set total [llength $flops]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set part [lrange $flops $first $last]
    set half [expr {[llength $part] / 2}]
    set order [concat \
      [lsort -integer -decreasing -index 2 [lrange $part 0 [expr {$half - 1}]]] \
      [lsort -integer -index 2 [lrange $part $half end]]]

    # Along the chain, neighbors on one clock net share a gate, and so its clock arrival, which keeps the
    # shift paths out of hold repair. The chain therefore takes each stretch of its path one clock net at a time.
    set keyed {}
    set distance 0
    set previous_point {}
    foreach entry $order {
      lassign $entry inst x y
      if {[llength $previous_point]} {
        set distance [expr {$distance + abs($x - [lindex $previous_point 0]) + abs($y - [lindex $previous_point 1])}]
      }
      set previous_point [list $x $y]
      set net [[$inst findITerm CLK] getNet]
      lappend keyed [list $inst [expr {int($distance / $scan_order_stretch)}] [$net getName] $distance]
    }
    set order [lmap entry [lsort -integer -index 1 [lsort -index 2 [lsort -real -index 3 $keyed]]] { lindex $entry 0 }]

    set end [expr {[llength $order] - 1}]
    while {$end >= 0 && [captures_crossing [lindex $order $end] $domain $domains]} {
      incr end -1
    }
    if {$end < 0} {
      error "chain $chain has no flop that may end it"
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

    set scan_in [$block findBTerm ${scan_in_port}\[$chain\]]
    set scan_out [$block findBTerm ${scan_out_port}\[$chain\]]
    set previous [port_net $scan_in]
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # The scan output was tied low in the netlist. Its tie and port buffer go, and the port reads the last flop.
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {![$iterm isOutputSignal] || ![constant_driver $driver]} {
          error "$scan_out_port\[$chain\] is not tied off in the netlist"
        }
        odb::dbInst_destroy $driver
      }
      if {[llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    $scan_out connect $previous

    lappend report [format "%2d %-8s %5d %s -> %s" $chain $domain [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr chain
  }
}

# Ties whose loads all went with the scan outputs
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}

set file [open $flow_dir/reports/scan_chains.txt w]
puts $file [join $report \n]
close $file
puts "stitched $chain scan chains"
