# Spare cells beside the registers, for metal-only changes after the base masks

source [file join [file dirname [info script]] common.tcl]

open_stage 5_place
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Registers by unit
# Registers are the flip-flops; clock gates are left out, since the tree stage clones them later. A register's
# unit is the ingress of its child, its adder lane, or the first level of its name; the top's own
# registers count as are_top.
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^g_child\[(\d+)\]} $name -> child]} {
    return ingress_$child
  }
  if {[regexp {^u_combiner\.g_lane\[(\d+)\]} $name -> lane]} {
    return lane_$lane
  }
  if {[regexp {^(u_[a-z_]+?)[.\[$]} $name -> unit]} {
    return $unit
  }
  return are_top
}

set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  lassign [$inst getLocation] x y
  set x [expr {($x + [$master getWidth] / 2.0) / $dbu}]
  set y [expr {($y + [$master getHeight] / 2.0) / $dbu}]
  lappend registers [list $x $y [unit_of [$inst getName]]]
}
if {![llength $registers]} {
  error "no registers found"
}

# Registers on macros
# Global placement may leave a register over a macro or its halo, and legalizing then moves it to the nearest
# rows, which in a narrow channel or seam can be far from every cluster (28 um in run d2). Where the settings ask
# for it, such a register counts at the nearest edge of the halo.
if {[info exists spare_registers_off_macros] && $spare_registers_off_macros} {
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] / double($dbu) - $macro_row_halo}] [expr {[$box yMin] / double($dbu) - $macro_row_halo}] \
      [expr {[$box xMax] / double($dbu) + $macro_row_halo}] [expr {[$box yMax] / double($dbu) + $macro_row_halo}]]
  }
  set moved 0
  set registers [lmap register $registers {
    lassign $register x y unit
    foreach area $keepouts {
      lassign $area x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set edges [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
          [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $edges] 0] -> x y
        incr moved
        break
      }
    }
    list $x $y $unit
  }]
  puts "spares: $moved registers on a macro or its halo counted at the halo's nearest edge"
}

# Cluster sites
# One cluster per tile of the grid that holds registers, at the register nearest to the tile's register
# centroid, so that the site lies in the rows and not on a macro. Legalizing moves a cluster's cells by a few
# microns, so the reach is checked with a margin and any register still beyond it gets a cluster of its own.
set pitch $spare_pitch
set reach [expr {$spare_reach - $spare_reach_margin}]
set tiles {}
foreach register $registers {
  lassign $register x y
  dict lappend tiles [list [expr {int($x / $pitch)}] [expr {int($y / $pitch)}]] $register
}

proc nearest_to {points x y} {
  set best {}
  foreach point $points {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $point]
    }
  }
  lindex $best 1
}

set sites {}
foreach key [lsort [dict keys $tiles]] {
  set members [dict get $tiles $key]
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 0]}]
    set sum_y [expr {$sum_y + [lindex $member 1]}]
  }
  set count [llength $members]
  lappend sites [lrange [nearest_to $members [expr {$sum_x / $count}] [expr {$sum_y / $count}]] 0 1]
}

proc farthest {registers sites} {
  set worst {0 {}}
  foreach register $registers {
    lassign $register x y
    set best inf
    foreach site $sites {
      lassign $site sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $best} {
        set best $distance
      }
    }
    if {$best > [lindex $worst 0]} {
      set worst [list $best $register]
    }
  }
  return $worst
}

set added 0
while 1 {
  lassign [farthest $registers $sites] distance register
  if {$distance <= $reach} break
  lappend sites [lrange $register 0 1]
  incr added
}
puts "spares: [llength $sites] clusters, $added of them for registers beyond [format %.1f $reach] um of a tile's cluster"

# Cells of each cluster
# Every input of a cluster is tied low by the cluster's own tie cell, and every output stays open. The cells
# and the tie net are kept from the repairs, which would otherwise size them or remove them as unused.
set low_master [$db findMaster $spare_tie_low_cell]
set high_master [$db findMaster $spare_tie_high_cell]
set index 0
set report [open $flow_dir/reports/spares.txt w]
puts $report [format "%-8s %9s %9s  %-16s %s" cluster x_um y_um unit registers_within_reach]
foreach site $sites {
  lassign $site x y
  set x_dbu [expr {round($x * $dbu)}]
  set y_dbu [expr {round($y * $dbu)}]
  set cluster spare_$index

  set tie [odb::dbInst_create $block $low_master ${cluster}_tie_low]
  set low [odb::dbNet_create $block ${cluster}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $low
    }
  }
  set cells [list $tie [odb::dbInst_create $block $high_master ${cluster}_tie_high]]
  foreach {kind master count} $spare_kit {
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${cluster}_${kind}_$n]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      lappend cells $inst
    }
  }
  foreach inst $cells {
    $inst setLocation $x_dbu $y_dbu
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1

  # The unit that holds most of the registers within reach names the cluster in the report.
  set units {}
  foreach register $registers {
    lassign $register rx ry unit
    if {abs($rx - $x) + abs($ry - $y) <= $spare_reach} {
      dict incr units $unit
    }
  }
  set served [lsort -stride 2 -index 1 -integer -decreasing $units]
  puts $report [format "%-8s %9.3f %9.3f  %-16s %s" $cluster $x $y [expr {[llength $served] ? [lindex $served 0] : "-"}] \
    [join [lmap {unit count} $served { list $unit $count }] ", "]]
  incr index
}
close $report
global_connect
check_supplies

save_stage 5_spares
