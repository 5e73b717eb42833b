# Clock trees: own trunks on M6 and M7 down to a leaf level that drives the gates and registers, then repair

source [file join [file dirname [info script]] common.tcl]

# Both corners, so that hold is repaired at the fast one too
define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach library $slow_libs {
  read_liberty -corner slow $library
}
foreach library $fast_libs {
  read_liberty -corner fast $library
}
read_db $flow_dir/6_detail.odb
read_constraints func
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $trunk_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {$value / double($::dbu)}
}

proc pin_of {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Loads of a net as {iterm x y}, in microns
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend loads [list $iterm [um $x] [um $y]]
  }
  return $loads
}

proc bounds {points} {
  set xs [lsort -real [lmap point $points { lindex $point 1 }]]
  set ys [lsort -real [lmap point $points { lindex $point 2 }]]
  list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]
}

proc half_perimeter {points} {
  lassign [bounds $points] x0 y0 x1 y1
  expr {$x1 - $x0 + $y1 - $y0}
}

proc centroid {points} {
  set count [llength $points]
  list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 2 }]] / $count}]
}

proc middle_of {points} {
  lassign [bounds $points] x0 y0 x1 y1
  list {} [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

# Median cut of a set of points, across the axis that leaves the two halves smaller
proc cut_in_two {points} {
  if {[llength $points] < 2} {
    error "clock tree: a part of [llength $points] points cannot be cut in two; the trunk has more levels than its groups allow"
  }
  set best {}
  foreach index {1 2} {
    set sorted [lsort -real -index $index $points]
    set middle [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 $middle-1]
    set high [lrange $sorted $middle end]
    set size [expr {[half_perimeter $low] + [half_perimeter $high]}]
    if {![llength $best] || $size < [lindex $best 0]} {
      set best [list $size $low $high]
    }
  }
  lrange $best 1 2
}

proc cut_into {points count} {
  set groups [list $points]
  while {[llength $groups] < $count} {
    set next {}
    foreach group $groups {
      lappend next {*}[cut_in_two $group]
    }
    set groups $next
  }
  return $groups
}

# Whether a set of points lies on both sides of a macro, whose wires would then have to cross it on the
# crowded upper layers
proc straddles_macro {points} {
  lassign [bounds $points] x0 y0 x1 y1
  foreach box $::macro_boxes {
    lassign $box mx0 my0 mx1 my1
    if {$x0 < $mx0 && $x1 > $mx1 && $y0 < $my1 && $y1 > $my0} { return 1 }
    if {$y0 < $my0 && $y1 > $my1 && $x0 < $mx1 && $x1 > $mx0} { return 1 }
  }
  return 0
}

# Groups of at most count points within a half perimeter of span, none of them across a macro
proc groups_of {points count span} {
  if {[llength $points] == 1 || ([llength $points] <= $count && [half_perimeter $points] <= $span && ![straddles_macro $points])} {
    return [list $points]
  }
  concat {*}[lmap half [cut_in_two $points] { groups_of $half $count $span }]
}

# Place of each scan flop in the chains, as chain and position, walked from the scan inputs through repeaters
proc chain_places {} {
  set places {}
  for {set chain 0} {$chain < [tcl::mathop::+ {*}[dict values $::scan_chains]]} {incr chain} {
    set net [[$::block findBTerm ${::scan_in_port}\[$chain\]] getNet]
    set position 0
    while {1} {
      set flop NULL
      set pending [list $net]
      while {$flop eq "NULL" && [llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI"} {
            set flop $inst
            break
          } elseif {[repeater $inst]} {
            lappend pending [[repeater_output $inst] getNet]
          }
        }
      }
      if {$flop eq "NULL"} break
      dict set places [$flop getName] [list $chain [incr position]]
      set net [[$flop findITerm QN] getNet]
    }
  }
  return $places
}

# Groups of registers for one clock net: runs of neighbors in the scan chains, so that a shift path mostly joins
# two registers on one gate, each run cut further where it exceeds count or span, and small groups then joined
proc chain_groups {points count span} {
  set keyed {}
  foreach point $points {
    set name [[[lindex $point 0] getInst] getName]
    set place [expr {[dict exists $::chain_place $name] ? [dict get $::chain_place $name] : {99 0}}]
    lappend keyed [list $point {*}$place]
  }
  set ordered [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $entry 0 }]
  set groups {}
  for {set first 0} {$first < [llength $ordered]} {incr first $count} {
    lappend groups {*}[groups_of [lrange $ordered $first [expr {$first + $count - 1}]] $count $span]
  }
  return [merge_groups $groups $count $span]
}

# Groups joined in pairs while two fit together within count and span and do not straddle a macro. The cuts by
# chain order and by span leave many groups of a few registers (201 of the 681 gates and copies of run g3 drove
# fewer than 5), and each group costs a gate copy, whose clock pin takes 5.9 fF of a leaf, or a free buffer.
# Each pair joined is the one with the smallest joint half perimeter, taken from the smallest group up.
proc merge_groups {groups count span} {
  while {1} {
    set order [lsort -integer -index 1 [lmap group $groups { list $group [llength $group] }]]
    set groups [lmap entry $order { lindex $entry 0 }]
    set joined 0
    for {set i 0} {$i < [llength $groups] && !$joined} {incr i} {
      set small [lindex $groups $i]
      set best {}
      for {set j 0} {$j < [llength $groups]} {incr j} {
        if {$j == $i} continue
        set both [concat $small [lindex $groups $j]]
        if {[llength $both] > $count} continue
        set size [half_perimeter $both]
        if {$size > $span || [straddles_macro $both]} continue
        if {![llength $best] || $size < [lindex $best 0]} {
          set best [list $size $j]
        }
      }
      if {[llength $best]} {
        set j [lindex $best 1]
        set both [concat $small [lindex $groups $j]]
        set groups [lreplace [lreplace $groups [expr {max($i, $j)}] [expr {max($i, $j)}]] [expr {min($i, $j)}] [expr {min($i, $j)}] $both]
        set joined 1
      }
    }
    if {!$joined} {
      return $groups
    }
  }
}

# Obstructions to new cells: macros with their halo, and placement blockages
set obstructions {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    lappend obstructions [list [expr {[um [$box xMin]] - $macro_row_halo}] [expr {[um [$box yMin]] - $macro_row_halo}] \
      [expr {[um [$box xMax]] + $macro_row_halo}] [expr {[um [$box yMax]] + $macro_row_halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstructions [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# The nearest point to x y outside the obstructions, so that legalizing does not carry a clock cell far off.
# Abutting obstructions, such as a quad column's macros with their halos, count as one.
proc inside {x y} {
  foreach box $::obstructions {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
  }
  return 0
}
proc free_spot {x y} {
  set candidates [list [list 0 $x $y]]
  for {set round 0} {$round < 4} {incr round} {
    set best {}
    foreach candidate $candidates {
      lassign $candidate - cx cy
      if {![inside $cx $cy]} {
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $cx $cy] }
      }
    }
    if {[llength $best]} {
      return [lrange $best 1 2]
    }
    set next {}
    foreach candidate $candidates {
      lassign $candidate - cx cy
      foreach box $::obstructions {
        lassign $box x0 y0 x1 y1
        if {$cx <= $x0 || $cx >= $x1 || $cy <= $y0 || $cy >= $y1} continue
        lappend next [list 0 $x0 $cy] [list 0 $x1 $cy] [list 0 $cx $y0] [list 0 $cx $y1]
      }
    }
    set candidates $next
  }
  list $x $y
}

proc place_cell {inst x y} {
  lassign [free_spot $x $y] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $::dbu) - [$master getWidth] / 2}] [expr {round($y * $::dbu) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# A buffer at x y that drives the loads; returns {input x y net}
proc drive {name master x y loads} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  place_cell $inst $x $y
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [repeater_output $inst] connect $net
  return [list [repeater_input $inst] $x $y $net]
}

proc registers_of {net} {
  lmap load [net_loads $net] {
    if {![get_property [pin_of [lindex $load 0]] is_register_clock]} continue
    set load
  }
}

# Clock gates on a root net: cells whose output is a clock
proc root_gates {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [get_property [pin_of $iterm] is_register_clock]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [sta::is_clock [pin_of $output]]} {
        lappend gates $output
      }
    }
  }
  return $gates
}

foreach clock $clock_ports {
  set_propagated_clock [get_clocks $clock]
}

set chain_place [chain_places]
puts "clock tree: [dict size $chain_place] scan flops in the chains"

# Gates by region
# Each gate drives at most gate_sinks registers, so that it meets the clock slew limit at SS with no tree behind
# it. The parts beyond the first are copies of the gate on the same enables, each placed among its registers.
set gate_count 0
set copy_count 0
set macro_pins {}
foreach clock $clock_ports {
  foreach output [root_gates [[$block findBTerm $clock] getNet]] {
    set inst [$output getInst]
    set net [$output getNet]
    $inst swapMaster [$db findMaster $clock_gate_cell]
    incr gate_count
    set registers {}
    foreach load [registers_of $net] {
      if {[[[[lindex $load 0] getInst] getMaster] isBlock]} {
        lappend macro_pins [list [lindex $load 0] $net]
      } else {
        lappend registers $load
      }
    }
    if {![llength $registers]} continue
    set groups [chain_groups $registers $gate_sinks $gate_span]
    place_cell $inst {*}[centroid [lindex $groups 0]]
    set index 0
    foreach group [lrange $groups 1 end] {
      set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_part_[incr index]]
      place_cell $copy {*}[centroid $group]
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set copy_net [odb::dbNet_create $block [$copy getName]_net]
      $copy_net setSigType CLOCK
      [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $copy_net
      }
      incr copy_count
    }
  }
}
puts "clock tree: $gate_count gates, $copy_count copies"

# Macro clock pins
# A macro clock pin takes 25 fF, more than a gate drives within the clock slew limit at SS, so each macro's gate
# drives a buffer at the pin.
# Where placement left a gate farther from its pin than macro_clock_reach, a repeater halfway drives the buffer.
# A gate that drives the clock pins of macros alone, and that placement left farther than macro_clock_reach from
# one of them, may move to the middle of those pins, so that the trunk carries the clock there in place of the
# gate's net and its repeaters, and the gate climbs the trunk beside its macros.
if {$macro_gate_to_pins} {
  set gate_pins {}
  foreach pair $macro_pins {
    lassign $pair iterm net
    dict lappend gate_pins $net $iterm
  }
  set moved 0
  dict for {net iterms} $gate_pins {
    if {[llength [$net getITerms]] != [llength $iterms] + 1} continue
    set gate [[$net getFirstOutput] getInst]
    lassign [$gate getLocation] gate_x gate_y
    set far 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      if {[um [expr {abs($gate_x - $x) + abs($gate_y - $y)}]] > $macro_clock_reach} {
        set far 1
      }
    }
    if {!$far} continue
    place_cell $gate {*}[centroid [net_loads $net]]
    incr moved
  }
  puts "clock tree: $moved macro gates moved to the middle of their macros' clock pins"
}
set macro_gates {}
foreach pair $macro_pins {
  lassign $pair iterm net
  lassign [$iterm getAvgXY] found x y
  set name [[$iterm getInst] getName]_clock
  set input [lindex [drive $name $clock_leaf_cell [um $x] [um $y] [list $iterm]] 0]
  set gate [[$net getFirstOutput] getInst]
  # A gate whose net reaches this macro alone may stand beside the buffer at the pin, so that the trunk, not the
  # gate's net, carries the clock to the macro.
  if {$macro_gate_at_pin && [llength [$net getITerms]] == 1} {
    place_cell $gate [um $x] [um $y]
  }
  lassign [$gate getLocation] gate_x gate_y
  if {$macro_clock_reach > 0 && [um [expr {abs($gate_x - $x) + abs($gate_y - $y)}]] > $macro_clock_reach} {
    set input [lindex [drive ${name}_repeater $clock_leaf_cell [um [expr {($x + $gate_x) / 2}]] \
      [um [expr {($y + $gate_y) / 2}]] [list $input]] 0]
  }
  $input connect $net
  lappend macro_gates $gate
}
# A gate that drives macros alone may take a cell of its own, whose clock pin loads the trunk less when it climbs
if {[info exists macro_gate_cell]} {
  foreach gate [lsort -unique $macro_gates] {
    $gate swapMaster [$db findMaster $macro_gate_cell]
  }
}

# Free registers behind buffers
# Registers on a root net get buffers of their own among them. These buffers stand at the leaf level, and a
# trunk repeater for each few of them stands for the clock gate that a gated register has above it.
set free_buffers {}
foreach clock $clock_ports {
  set root_net [[$block findBTerm $clock] getNet]
  set index 0
  foreach group [chain_groups [registers_of $root_net] $gate_sinks $gate_span] {
    set free [drive ${clock}_free_[incr index] $clock_free_cell {*}[centroid $group] [lmap load $group { lindex $load 0 }]]
    [lindex $free 0] connect $root_net
    lappend free_buffers [[lindex $free 0] getInst]
  }
  puts "clock tree: $clock has $index buffers for free registers"
}

global_connect
detailed_placement
estimate_parasitics -placement

# Wire of a net from x y to the points, as a rectilinear spanning tree
proc tree_length {x y points} {
  set reached [list [list {} $x $y]]
  set left $points
  set length 0
  while {[llength $left]} {
    set best {}
    foreach point $left {
      foreach other $reached {
        set distance [expr {abs([lindex $point 1] - [lindex $other 1]) + abs([lindex $point 2] - [lindex $other 2])}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $point]
        }
      }
    }
    set length [expr {$length + [lindex $best 0]}]
    lappend reached [lindex $best 1]
    set left [lsearch -all -inline -not -exact $left [lindex $best 1]]
  }
  return $length
}

# Repeaters from x y toward a load, across and then down, in equal steps
proc repeat_toward {name x y load count} {
  lassign $load input load_x load_y
  set across [expr {abs($load_x - $x)}]
  set length [expr {$across + abs($load_y - $y)}]
  for {set step $count} {$step >= 1} {incr step -1} {
    set along [expr {$length * $step / ($count + 1)}]
    set step_x [expr {$x + ($load_x > $x ? 1 : -1) * min($along, $across)}]
    set step_y [expr {$y + ($load_y > $y ? 1 : -1) * max(0, $along - $across)}]
    set load [drive ${name}_$step $::clock_trunk_cell $step_x $step_y [list [lindex $load 0]]]
    lappend ::trunk_nets($::clock) [lindex $load 3]
  }
  return $load
}

# Trunk over the leaves, from the top down
# The leaves are first gathered into groups of at most trunk_group_leaves within trunk_group_span, each under a
# node of its own. Each level above cuts the groups into as many parts as its count, so that every leaf lies the
# same number of stages below the root. A node stands at the middle of its loads' span. Where a node's net would
# take more than trunk_load or reach farther than trunk_reach, every load of the node gets repeaters, and every
# node of that level gets as many as the node that needs the most, so that the stages stay equal on every branch.
# Repeaters on each branch of a node: the fewest that keep the node's own net, which reaches the first repeater
# of every branch, within trunk_load and trunk_reach
proc node_repeaters {x y loads} {
  set distances [lmap point $loads { expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)} }]
  set pins [expr {[llength $loads] * $::trunk_pin_cap}]
  if {$pins > $::trunk_load} {
    error "clock tree: a node with [llength $loads] loads takes more than $::trunk_load fF at their pins alone"
  }
  for {set repeaters 0} {$repeaters < 8} {incr repeaters} {
    if {$repeaters == 0} {
      set wire [tree_length $x $y $loads]
    } else {
      set wire [expr {[tcl::mathop::+ {*}$distances] / ($repeaters + 1.0)}]
    }
    set reach [expr {[tcl::mathfunc::max {*}$distances] / ($repeaters + 1.0)}]
    if {$wire * $::trunk_wire_cap + $pins <= $::trunk_load && $reach <= $::trunk_reach} {
      return $repeaters
    }
  }
  error "clock tree: a node at $x $y needs more than 8 repeaters on each branch"
}

proc plan_node {loads depth} {
  lassign [free_spot {*}[lrange [middle_of $loads] 1 2]] x y
  set repeaters [node_repeaters $x $y $loads]
  if {![info exists ::level_repeaters($depth)] || $repeaters > $::level_repeaters($depth)} {
    set ::level_repeaters($depth) $repeaters
  }
  list {} $x $y
}

proc trunk_plan {groups levels depth} {
  if {![llength $levels]} {
    set loads [lmap group $groups { plan_node [lindex $group 0] [expr {$depth + 1}] }]
  } else {
    set loads [lmap part [cut_into $groups [lindex $levels 0]] { trunk_plan $part [lrange $levels 1 end] [expr {$depth + 1}] }]
  }
  plan_node $loads $depth
}

proc build_node {loads depth path} {
  lassign [free_spot {*}[lrange [middle_of $loads] 1 2]] x y
  set repeaters $::level_repeaters($depth)
  set index 0
  set inputs {}
  foreach load $loads {
    if {$repeaters} {
      set load [repeat_toward ${::clock}_repeater${path}_[incr index] $x $y $load $repeaters]
    }
    lappend inputs [lindex $load 0]
  }
  set node [drive ${::clock}_trunk$path $::clock_trunk_cell $x $y $inputs]
  lappend ::trunk_nets($::clock) [lindex $node 3]
  return $node
}

proc trunk_node {groups levels depth path} {
  set loads {}
  set index 0
  if {![llength $levels]} {
    foreach group $groups {
      lappend loads [build_node [lindex $group 0] [expr {$depth + 1}] ${path}_[incr index]]
    }
  } else {
    foreach part [cut_into $groups [lindex $levels 0]] {
      lappend loads [trunk_node $part [lrange $levels 1 end] [expr {$depth + 1}] ${path}_[incr index]]
    }
  }
  build_node $loads $depth $path
}

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Leaves and trunks
foreach clock $clock_ports {
  set trunk_nets($clock) {}
  set sized_leaves($clock) {}
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set sinks [net_loads $port_net]

  # The leaf level drives the clock gates, the macros' gates and the free registers' buffers directly, so that
  # the trunk ends at its inputs. Gates share leaf buffers, each macro's gate is a leaf itself, and the free
  # buffers hang below repeaters of their own. The macros' gates move up the trunk once it stands, ahead of
  # the leaf balance, and their pin buffers are left out of the balance.
  set gates {}
  set leaves {}
  set free_leaves {}
  foreach sink $sinks {
    lassign $sink iterm x y
    set inst [$iterm getInst]
    if {[lsearch -exact $free_buffers $inst] >= 0} {
      lappend free_leaves [list $iterm $x $y [[repeater_output $inst] getNet]]
      lappend sized_leaves($clock) $inst
    } elseif {[lsearch -exact $macro_gates $inst] >= 0} {
      lappend leaves [list $iterm $x $y [[$inst getFirstOutput] getNet]]
    } else {
      lappend gates $sink
    }
  }
  set index 0
  foreach group [groups_of $gates $leaf_sinks $leaf_span] {
    set leaf [drive ${clock}_leaf_[incr index] $clock_leaf_cell {*}[centroid $group] [lmap sink $group { lindex $sink 0 }]]
    lappend leaves $leaf
    lappend sized_leaves($clock) [[lindex $leaf 0] getInst]
  }
  set index 0
  foreach group [groups_of $free_leaves $free_leaf_count $free_leaf_span] {
    set repeater [drive ${clock}_free_repeater_[incr index] $clock_trunk_cell {*}[centroid $group] [lmap leaf $group { lindex $leaf 0 }]]
    lappend trunk_nets($clock) [lindex $repeater 3]
    lappend leaves $repeater
  }
  set groups [lmap group [groups_of $leaves $trunk_group_leaves $trunk_group_span] { list $group {*}[lrange [middle_of $group] 1 2] }]
  array unset level_repeaters
  trunk_plan $groups [dict get $trunk_levels $clock] 0
  puts "clock tree: $clock has [llength $groups] leaf groups, repeaters on each branch by level: [lmap depth [lsort -integer [array names level_repeaters]] { set level_repeaters($depth) }]"
  set top [trunk_node $groups [dict get $trunk_levels $clock] 0 ""]

  # Root under the pin, with repeaters to the first node where it lies beyond reach
  lassign [centre_of [[lindex [$port getBPins] 0] getBBox]] pin_x pin_y
  set root_x [um $pin_x]
  set root_y [expr {min([um $pin_y], [um [[$block getCoreArea] yMax]]) - $clock_root_inset}]
  set spine [tree_length $root_x $root_y [list $top]]
  set top [repeat_toward ${clock}_spine $root_x $root_y $top [expr {max(0, int(ceil($spine / $trunk_reach)) - 1)}]]
  set root_cell $clock_root_cell
  if {[info exists clock_root_cells] && [dict exists $clock_root_cells $clock]} {
    set root_cell [dict get $clock_root_cells $clock]
  }
  set root [drive ${clock}_root $root_cell $root_x $root_y [list [lindex $top 0]]]
  lappend trunk_nets($clock) [lindex $root 3]
  [lindex $root 0] connect $port_net
  puts "clock tree: $clock trunk of [llength $trunk_nets($clock)] nets to [llength $leaves] leaves for [llength $sinks] sinks"
}
global_connect
detailed_placement
estimate_parasitics -placement

# Registers behind a net, through buffers and gates
proc registers_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [pin_of $iterm]
    if {[get_property $pin is_register_clock]} {
      lappend found $pin
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[registers_behind [$output getNet]]
      }
    }
  }
  return $found
}

# Mean latency of registers, midway between early and late
proc mean_latency {pins} {
  set sum 0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# Below the leaf level no repeater drives another, and every clock gate drives registers or a macro's buffer only.
foreach clock $clock_ports {
  foreach leaf $sized_leaves($clock) {
    foreach load [net_loads [[repeater_output $leaf] getNet]] {
      set iterm [lindex $load 0]
      set inst [$iterm getInst]
      if {[get_property [pin_of $iterm] is_register_clock]} continue
      if {[repeater $inst]} {
        error "clock tree: leaf [$leaf getName] drives the buffer [$inst getName]"
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach gated [net_loads [$output getNet]] {
          if {![get_property [pin_of [lindex $gated 0]] is_register_clock]} {
            error "clock tree: gate [$inst getName] drives [[[lindex $gated 0] getInst] getName], which is no register"
          }
        }
      }
    }
  }
}

# Trunk balance
# Every branch has the same stages, but the branches differ in length and load, so the registers under one node
# of a level can be clocked some 35 ps after those under another (run w3, routed), more than the leaf balance
# can take back at the leaves within its slew. So, from the top level down, each node's branch (its repeaters
# and the node's own cell) is sized to bring the mean latency of the registers below it closest to that of the
# latest node of its level, within the same slew; the leaf balance below then evens out the leaves. Macros are
# left out of the means, as their clocks move on their own afterwards.
proc registers_only {pins} {
  lmap pin $pins {
    if {[get_property [get_property $pin instance] ref_name] in $::macro_masters} continue
    set pin
  }
}

proc trunk_branches {clock} {
  set nodes {}
  set repeaters {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[regexp "^${clock}_trunk((?:_\\d+)+)\$" $name -> path]} {
      dict set nodes $path $inst
    } elseif {[regexp "^${clock}_repeater((?:_\\d+)+)_\\d+\$" $name -> path]} {
      dict lappend repeaters $path $inst
    }
  }
  set branches {}
  dict for {path node} $nodes {
    set depth [llength [regexp -all -inline {_\d+} $path]]
    set chain [expr {[dict exists $repeaters $path] ? [dict get $repeaters $path] : {}}]
    dict lappend branches $depth [list $node $chain]
  }
  return $branches
}

set trunk_resized 0
foreach clock $clock_ports {
  set branches [trunk_branches $clock]
  foreach depth [lsort -integer [dict keys $branches]] {
    set level [dict get $branches $depth]
    set pins {}
    foreach branch $level {
      dict set pins [[lindex $branch 0] getName] [registers_only [registers_behind [[repeater_output [lindex $branch 0]] getNet]]]
    }
    set pins [dict filter $pins script {name list} { expr {[llength $list] > 0} }]
    if {[dict size $pins] < 2} continue
    set before [lmap {name list} $pins { mean_latency $list }]
    set latest [tcl::mathfunc::max {*}$before]
    foreach branch $level {
      lassign $branch node chain
      if {![dict exists $pins [$node getName]]} continue
      set list [dict get $pins [$node getName]]
      if {$latest - [mean_latency $list] < $balance_tolerance} continue
      set original [list [[$node getMaster] getName] [lmap inst $chain { [$inst getMaster] getName }]]
      set best {}
      foreach node_cell $balance_cells {
        foreach chain_cell [expr {[llength $chain] ? $balance_cells : [list {}]}] {
          $node swapMaster [$db findMaster $node_cell]
          foreach inst $chain { $inst swapMaster [$db findMaster $chain_cell] }
          set slews [lmap inst [concat $node $chain] { get_property [pin_of [repeater_output $inst]] slew_max }]
          if {[tcl::mathfunc::max {*}$slews] > $balance_slew} continue
          set miss [expr {abs($latest - [mean_latency $list])}]
          if {![llength $best] || $miss < [lindex $best 0]} {
            set best [list $miss $node_cell $chain_cell]
          }
        }
      }
      if {[llength $best]} {
        lassign $best miss node_cell chain_cell
        set chosen [list $node_cell [lmap inst $chain { set chain_cell }]]
      } else {
        set chosen $original
      }
      $node swapMaster [$db findMaster [lindex $chosen 0]]
      foreach inst $chain cell [lindex $chosen 1] { $inst swapMaster [$db findMaster $cell] }
      if {$chosen ne $original} { incr trunk_resized }
    }
    set after [lmap {name list} $pins { mean_latency $list }]
    puts [format "clock tree: %s trunk level %d, %d nodes, mean latencies %.1f to %.1f ps, then %.1f to %.1f ps" $clock $depth \
      [dict size $pins] [tcl::mathfunc::min {*}$before] $latest [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
  }
}
puts "clock tree: $trunk_resized trunk branches resized for balance"

# Macro clocks ahead of the registers
# An SRAM needs 50 ps of hold at every input at every corner, and the registers that drive its write data,
# address and enables have most of a cycle to spare, as has the read path that starts at the macro's clock. So
# each macro's gate climbs the trunk one stage at a time, to the input net of the repeater that drives it, while
# the worst hold at the macro's inputs misses macro_hold_target and for at most macro_lift_limit stages. A step
# that would put the macro's clock more than macro_skew_budget ahead of the latest register at SS is taken
# back, because the core clock's skew check counts the macros' clock pins too, and so is one that takes the
# upper net's transition past the leaf balance's limit.
proc macro_of {gate} {
  set net [[$gate findITerm GCLK] getNet]
  foreach step {1 2 3} {
    set net [[repeater_output [[lindex [net_loads $net] 0 0] getInst]] getNet]
    foreach load [net_loads $net] {
      set inst [[lindex $load 0] getInst]
      if {[[$inst getMaster] isBlock]} { return $inst }
    }
  }
  error "clock tree: no macro behind [$gate getName]"
}

proc macro_hold {macro} {
  set worst {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [sta::is_clock [pin_of $iterm]]} continue
    set slack [get_property [pin_of $iterm] slack_min]
    if {![llength $worst] || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc macro_arrival {macro} {
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [get_property [pin_of $iterm] is_register_clock]} {
      return [get_property [pin_of $iterm] arrival_max_rise]
    }
  }
}

estimate_parasitics -placement
set register_clocks {}
foreach clock $clock_ports {
  foreach leaf $sized_leaves($clock) {
    lappend register_clocks {*}[registers_behind [[repeater_output $leaf] getNet]]
  }
}
set latest_register [tcl::mathfunc::max {*}[lmap pin $register_clocks { get_property $pin arrival_max_rise }]]
foreach gate $macro_gates {
  set macro [macro_of $gate]
  set input [$gate findITerm CLK]
  set before [macro_hold $macro]
  set lift 0
  while {$lift < $macro_lift_limit && [macro_hold $macro] < $macro_hold_target} {
    set net [$input getNet]
    set driver [[$net getFirstOutput] getInst]
    set upper [[repeater_input $driver] getNet]
    if {[llength [$upper getBTerms]]} break
    $input disconnect
    $input connect $upper
    estimate_parasitics -placement
    set slews [lmap iterm [$upper getITerms] { get_property [pin_of $iterm] slew_max }]
    if {$latest_register - [macro_arrival $macro] > $macro_skew_budget || [tcl::mathfunc::max {*}$slews] > $balance_slew} {
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      break
    }
    incr lift
  }
  puts [format "clock tree: %s %d stages up, worst hold at its inputs %.1f to %.1f ps, clock %.1f ps ahead of the latest register" \
    [$macro getName] $lift $before [macro_hold $macro] [expr {$latest_register - [macro_arrival $macro]}]]
}

# Trunk cells that a climb left without loads go, with their nets, and so in turn does a cell above them
set orphans 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(core_clk|fab_clk)_} [$inst getName]] || ![repeater $inst]} continue
    set net [[repeater_output $inst] getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]])} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr orphans
    set found 1
  }
}
puts "clock tree: $orphans trunk cells left without loads by the climbs removed"
estimate_parasitics -placement

# Leaf balance
# The leaves' mean register latencies differ by their loads and their place on the trunk. Each leaf cell is
# sized to bring its mean closest to that of the latest leaf, within the slew that the limit leaves.
set resized 0
foreach clock $clock_ports {
  set registers {}
  foreach leaf $sized_leaves($clock) {
    dict set registers [$leaf getName] [registers_behind [[repeater_output $leaf] getNet]]
  }
  for {set round 1} {$round <= $balance_rounds} {incr round} {
    set latest [tcl::mathfunc::max {*}[lmap {name pins} $registers { mean_latency $pins }]]
    foreach leaf $sized_leaves($clock) {
      set pins [dict get $registers [$leaf getName]]
      if {$latest - [mean_latency $pins] < $balance_tolerance} continue
      set original [[$leaf getMaster] getName]
      set best {}
      foreach cell $balance_cells {
        $leaf swapMaster [$db findMaster $cell]
        if {[get_property [pin_of [repeater_output $leaf]] slew_max] > $balance_slew} continue
        set miss [expr {abs($latest - [mean_latency $pins])}]
        if {![llength $best] || $miss < [lindex $best 0]} {
          set best [list $miss $cell]
        }
      }
      set chosen [expr {[llength $best] ? [lindex $best 1] : $original}]
      $leaf swapMaster [$db findMaster $chosen]
      if {$chosen ne $original} { incr resized }
    }
  }
  set means [lmap {name pins} $registers { mean_latency $pins }]
  puts [format "clock tree: %s leaves' mean latencies %.1f to %.1f ps" $clock \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}
puts "clock tree: $resized leaf cells resized for balance"
global_connect
detailed_placement

# The repairs below keep the clock network as built
set clock_cells {}
set clock_nets {}
foreach clock $clock_ports {
  set pending [list [[$block findBTerm $clock] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [get_property [pin_of $iterm] is_register_clock]} continue
      lappend clock_cells [$iterm getInst]
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
set_dont_touch [lmap inst $clock_cells { get_cells [$inst getName] }]
set_dont_touch [lmap net $clock_nets { get_nets [$net getName] }]
puts "clock tree: [llength $clock_cells] cells and [llength $clock_nets] nets in the clock network"

# Port budgets follow the tree
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# Repair
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_setup $cts_setup_margin
# Hold waits for the global routes. On the placement's estimates a port register's hold path read some 40 ps
# tighter than routed, and hold repair here left port inputs about 50 ps beyond their need at FF, two or three
# delay cells each (run q19).

# Port buffers
# Sign-off asks for a buffer at every port that switches, and the repairs leave a few ports that meet logic directly.
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getName] in $clock_ports || [$port getSigType] in {POWER GROUND}} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  set master [[[lindex $iterms 0] getInst] getMaster]
  if {[llength $iterms] == 1 && [regexp {^(BUF|HB)} [$master getName]]} continue
  insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell
  incr port_buffers
}
puts "clock tree: $port_buffers ports got a buffer"

detailed_placement

# Checks
global_connect
check_supplies
check_macros
check_placement -verbose -report_file_name $flow_dir/reports/cts_placement.rpt
# Ports that nothing reads count as unconstrained endpoints once their delays name a reference pin, so the
# setup check is only reported here.
check_setup -verbose > $flow_dir/reports/cts_check_setup.txt

# Reports
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_skew -corner $corner
  report_clock_latency -corner $corner
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
set file [open $flow_dir/reports/cts_leaves.txt w]
foreach clock $clock_ports {
  foreach leaf $sized_leaves($clock) {
    set net [[repeater_output $leaf] getNet]
    set latencies [lmap pin [registers_behind $net] { expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2} }]
    puts $file [format "%-8s %-36s %-22s %4d registers, latency %.1f to %.1f ps" $clock [$leaf getName] [[$leaf getMaster] getName] [llength $latencies] \
      [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
  }
}
close $file

save_stage 7_cts
