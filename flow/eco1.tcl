# Functional ECO 1 on the routed database of release 1.1: ABORTS and LATE stop at 0xFFFF

source [file join [file dirname [info script]] common.tcl]
source tools/route_first.tcl

set base_dir $::env(ECO_BASE_DIR)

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
read_db $base_dir/final.odb
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $trunk_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Counter registers
# Each counter bit's register is found by its RTL name; the next value d[i] on its D pin already holds the
# synchronous clear (d = keep & sum).
proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName] has no net on $name"
  }
  return $iterm
}

set counters {aborts status_aborts late status_late}
set registers {}
dict for {counter register} $counters {
  foreach inst [$block getInsts] {
    if {![regexp "^u_tracker\\.$register\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> bit]} continue
    if {![[$inst getMaster] isSequential]} continue
    if {[dict exists $registers $counter $bit]} {
      error "two registers for $register\[$bit\]"
    }
    dict set registers $counter $bit $inst
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    if {![dict exists $registers $counter $bit]} {
      error "no register for $register\[$bit\]"
    }
  }
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

# A net's source through buffers
proc source_net {net} {
  set inst [driver $net]
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set net [[repeater_input $inst] getNet]
    set inst [driver $net]
  }
  return $net
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Clear and carry
# The clear (reset or CLEAR[8]) reaches the counter bits' next-value gates as an active-low keep net. Its source
# is the one input that the bit-15 gates of both counters share, behind buffers, and the clear is that
# inverter's input.
set shared {}
set first 1
dict for {counter register} $counters {
  set top [driver [[pin [dict get $registers $counter 15] D] getNet]]
  set sources [lsort -unique [lmap net [input_nets $top] { [source_net $net] getName }]]
  if {$first} {
    set shared $sources
    set first 0
  } else {
    set common {}
    foreach name $shared {
      if {$name in $sources} {
        lappend common $name
      }
    }
    set shared $common
  }
}
if {[llength $shared] != 1} {
  error "the counters' bit-15 gates share [llength $shared] sources, not one: $shared"
}
set keep_inverter [driver [$block findNet [lindex $shared 0]]]
if {![string match INV* [[$keep_inverter getMaster] getName]]} {
  error "the keep net [lindex $shared 0] does not come from an inverter"
}
set clear [[repeater_input $keep_inverter] getNet]
puts "eco1: keep net [lindex $shared 0], clear net [$clear getName]"

# The bit-15 gate of each counter is an XNOR of count[15] and the complement of the carry into bit 15, each
# taken both straight and through an inverter. The complement of the carry is the pair's root that the
# register does not drive.
proc inverted_pair {gate net} {
  foreach other [input_nets $gate] {
    set inst [driver $other]
    if {[string match INV* [[$inst getMaster] getName]] && [[repeater_input $inst] getNet] eq $net} {
      return 1
    }
  }
  return 0
}

proc from_register {net register} {
  set inst [driver $net]
  if {$inst eq $register} {
    return 1
  }
  expr {[string match INV* [[$inst getMaster] getName]] && [driver [[repeater_input $inst] getNet]] eq $register}
}

set carry {}
dict for {counter register} $counters {
  set top [dict get $registers $counter 15]
  set gate [driver [[pin $top D] getNet]]
  set roots {}
  foreach net [lsort -unique [input_nets $gate]] {
    if {[inverted_pair $gate $net] && ![from_register $net $top]} {
      lappend roots $net
    }
  }
  if {[llength $roots] != 1} {
    error "$counter: [llength $roots] carry nets at the bit-15 gate [$gate getName], not one"
  }
  dict set carry $counter [lindex $roots 0]
  puts "eco1: $counter, bit-15 gate [$gate getName] ([[$gate getMaster] getName]), inverted carry [[lindex $roots 0] getName]"
}

# Timing before the change
proc extract {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

proc counter_pins {} {
  set pins {}
  dict for {counter bits} $::registers {
    dict for {bit inst} $bits {
      lappend pins [get_pins [$inst getName]/D]
    }
  }
  return $pins
}

proc counter_slack {label} {
  set setup [tcl::mathfunc::min {*}[lmap pin [counter_pins] { get_property $pin slack_max }]]
  use_derates FF
  set hold [tcl::mathfunc::min {*}[lmap pin [counter_pins] { get_property $pin slack_min }]]
  use_derates SS
  puts [format "eco1: %s, counter registers' D pins, worst setup %.1f ps at SS, worst hold %.1f ps at FF" $label \
    $setup $hold]
}

use_derates SS
extract $flow_dir/eco1_before.spef
counter_slack before

# New cells and nets
# At most eight events arrive in a cycle, so a count passes 0xFFFF only as the carry out of bit 15, which is
# count[15] & carry into bit 15. Each register's D takes d[i] | carry & armed, one AO21 a bit, where
# armed = count[15] & ~clear is a NOR2 of the register's QN and the clear, early in the cycle. The carry into
# bit 15 is late, about 70 ps ahead of d[15], so one inverter beside its gate turns the inverted carry round
# and drives the 16 AO21 gates. The NOR2 stands beside the register, whose QN is weak, and two buffers, each
# for eight bits, carry armed along the column. The NOR2 is of low threshold voltage, since the regular one
# left its net a little over the repair's slew margin.
set carry_cell INVx4_ASAP7_75t_R
set armed_cell NOR2x1_ASAP7_75t_L
set buffer_cell BUFx4_ASAP7_75t_R
set stop_cell AO21x1_ASAP7_75t_R

proc new_cell {master name connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cell $name could not be made"
  }
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "net $name could not be made"
  }
  return $net
}

set db [ord::get_db]
set touched {}
set new_cells {}
global_route -start_incremental
lappend touched $clear
dict for {counter register} $counters {
  set top [dict get $registers $counter 15]
  set inverted [[pin $top QN] getNet]
  lappend touched $inverted [dict get $carry $counter]

  set carry_in [new_net eco1_${counter}_carry]
  lappend new_cells [new_cell $carry_cell eco1_${counter}_carry_inverter [dict create A [dict get $carry $counter] Y $carry_in]]
  lappend touched $carry_in

  set armed [new_net eco1_${counter}_armed]
  lappend new_cells [new_cell $armed_cell eco1_${counter}_arm [dict create A $inverted B $clear Y $armed]]
  lappend touched $armed

  foreach half {low high} first {0 8} {
    set buffered [new_net eco1_${counter}_armed_$half]
    lappend new_cells [new_cell $buffer_cell eco1_${counter}_arm_buffer_$half [dict create A $armed Y $buffered]]
    lappend touched $buffered
    for {set bit $first} {$bit < $first + 8} {incr bit} {
      set d [pin [dict get $registers $counter $bit] D]
      set next [$d getNet]
      set stopped [new_net eco1_${counter}_next_$bit]
      $d disconnect
      $d connect $stopped
      lappend new_cells [new_cell $stop_cell eco1_${counter}_stop_$bit [dict create A1 $carry_in A2 $buffered B $next Y $stopped]]
      lappend touched $next $stopped
    }
  }
}
puts "eco1: [llength $new_cells] cells added"

# Placement in free sites
# Each new cell goes into a run of filler cells that it covers exactly, as near its target as such a run is, so
# that no cell of the start moves and no gap is left to fill. Those fillers are removed and listed.
set fill_masters $fill_cells
set rows {}
foreach row [$block getRows] {
  set origin [$row getOrigin]
  dict set rows [lindex $origin 1] [list $row [[$row getSite] getWidth]]
}
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_masters} continue
  set box [$inst getBBox]
  dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
dict for {y list} $fillers {
  dict set fillers $y [lsort -integer -index 0 $list]
}

# Runs of abutting fillers in a row, each as a list of fillers
proc filler_runs {y} {
  set runs {}
  set run {}
  set end -1
  foreach filler [dict get $::fillers $y] {
    lassign $filler x0 x1
    if {$x0 != $end && [llength $run]} {
      lappend runs $run
      set run {}
    }
    lappend run $filler
    set end $x1
  }
  if {[llength $run]} {
    lappend runs $run
  }
  return $runs
}

proc place_cell {inst target_x target_y} {
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach y [dict keys $::fillers] {
    if {abs($y - $target_y) > 20000} continue
    foreach run [filler_runs $y] {
      set count [llength $run]
      for {set first 0} {$first < $count} {incr first} {
        set x0 [lindex $run $first 0]
        for {set last $first} {$last < $count} {incr last} {
          set span [expr {[lindex $run $last 1] - $x0}]
          if {$span >= $width} break
        }
        if {$last >= $count || $span != $width} continue
        set cost [expr {abs($x0 + $width / 2 - $target_x) + abs($y - $target_y)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $y $x0 [lmap filler [lrange $run $first $last] { lindex $filler 2 }]]
        }
      }
    }
  }
  if {![llength $best]} {
    error "no free sites near [$inst getName]"
  }
  lassign $best cost y x0 taken
  set row [lindex [dict get $::rows $y] 0]
  foreach filler $taken {
    lappend ::removed_fillers [$filler getName]
    odb::dbInst_destroy $filler
  }
  dict set ::fillers $y [lmap filler [dict get $::fillers $y] { expr {[lindex $filler 2] in $taken ? [continue] : $filler} }]
  $inst setOrient [$row getOrient]
  $inst setLocation $x0 $y
  $inst setPlacementStatus PLACED
  return $cost
}

proc centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# The stop gates go beside their registers, each armed buffer among its stop gates, the armed gate beside the
# bit-15 register and the carry inverter beside the gate that drives the inverted carry, so that the late net
# before it stays short. The clear's driver is far off and early, so it is left out.
proc placed {inst} {
  expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}
}

proc targets {inst kind} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![placed $cell]} continue
      switch $kind {
        stop { set wanted [[$cell getMaster] isSequential] }
        buffer { set wanted [expr {[$iterm isOutputSignal] && [string match eco1_*_stop_* [$cell getName]]}] }
        armed { set wanted [expr {[$other isOutputSignal] && $net ne $::clear}] }
        carry { set wanted [$other isOutputSignal] }
        repair { set wanted 1 }
      }
      if {$wanted} {
        lappend iterms $other
      }
    }
  }
  return $iterms
}

# Legal places
set removed_fillers {}
proc place_new {cells} {
  foreach kind {stop buffer armed carry repair} {
    foreach inst $cells {
      set pattern [dict get {stop eco1_*_stop_* buffer eco1_*_arm_buffer_* armed eco1_*_arm carry eco1_*_carry_inverter repair *} $kind]
      if {![string match $pattern [$inst getName]] || [placed $inst]} continue
      set targets [targets $inst $kind]
      lassign [centre $targets] x y
      place_cell $inst $x $y
    }
  }
}
place_new $new_cells
global_connect

# Routing of the touched nets
# The global route plans again only the nets whose pins it sees change, so each touched net has a pin taken off
# and put back after its wire is removed. Clock nets go first and give way last, as in the base's ECO round.
set clock_nets $clock_ports
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
}

proc route_again {nets round} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach iterm [$net getITerms] {
      if {![[$iterm getInst] isDoNotTouch]} {
        $iterm disconnect
        $iterm connect $net
        break
      }
    }
  }
  global_route -end_incremental
  route_first $::clock_nets $::flow_dir/reports/eco1_drc_$round.rpt
}

set touched [lsort -unique $touched]
puts "eco1: [llength $touched] nets routed again"
route_again $touched 1

# Repair of the touched paths
# On the extracted wires, with every other cell and net held, so that the repairs can only size the new cells
# and buffer the touched nets. Cells that a repair adds or resizes take free sites as the new cells did, and
# what they touched is routed again.
extract $flow_dir/eco1_routed.spef
counter_slack routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set held {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && [lsearch -exact $new_cells $inst] < 0} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && [lsearch -exact $touched $net] < 0} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_setup $eco_setup_margin
unset_dont_use $hold_delay_cells
use_derates FF
repair_hold $eco_hold_margin
use_derates SS
set_dont_use $hold_delay_cells
foreach object $held {
  $object setDoNotTouch 0
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend new_cells $inst
    lappend changed $inst
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco1: repair of the touched paths, [llength $changed] cells added or resized[expr {[llength $changed] ? ": [join [lmap inst $changed { $inst getName }] {, }]" : ""}]"
if {[llength $changed]} {
  set again {}
  foreach inst $changed {
    # A cell of the same width keeps its place
    if {![dict exists $before [$inst getName]] || [[$::db findMaster [dict get $before [$inst getName]]] getWidth] != [[$inst getMaster] getWidth]} {
      $inst setPlacementStatus NONE
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend again $net
        lappend touched $net
      }
    }
  }
  place_new $changed
  global_connect
  route_again [lsort -unique $again] 2
} else {
  global_route -end_incremental
}
set touched [lsort -unique $touched]

# Report of the new cells, the fillers taken out and the nets routed again
set report [open $flow_dir/reports/eco1_cells.txt w]
puts $report [format "%-32s %-22s %9s %9s" cell master x_um y_um]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $report [format "%-32s %-22s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}]]
}
close $report
set file [open $flow_dir/reports/eco1_removed_fillers.txt w]
puts $file [join [lsort $removed_fillers] "\n"]
close $file
set file [open $flow_dir/reports/eco1_nets.txt w]
puts $file [join [lsort [lmap net $touched { $net getName }]] "\n"]
close $file
puts "eco1: [llength $new_cells] cells placed, [llength $removed_fillers] filler cells removed, [llength $touched] nets routed"

# Fill of what is left
set count [llength [$block getInsts]]
filler_placement $fill_cells
global_connect
puts "eco1: [expr {[llength [$block getInsts]] - $count}] filler cells added"

check_supplies
check_placement -verbose -report_file_name $flow_dir/reports/eco1_placement.rpt

# Timing on the routed wires
extract $flow_dir/eco1_after.spef
counter_slack after
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -through [get_pins eco1_*_carry_inverter/Y] -group_path_count 2
report_checks -path_delay max -through [get_pins eco1_*_stop_*/B] -group_path_count 2 -format full_clock_expanded -fields {slew cap fanout}
use_derates FF
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay min -to [get_pins -of_objects [get_nets eco1_*_next_*] -filter "direction == input"] -format full_clock_expanded
use_derates SS
puts [format "eco1: whole design, setup %.1f ps at SS, hold %.1f ps at FF, %d slew and %d load misses" $setup $hold $slews $loads]

# The stage stops on a miss of the routed layout
# A clean route leaves its report empty, so any line in it counts.
set drc 0
foreach report [glob -nocomplain $flow_dir/reports/eco1_drc_*.rpt] {
  set file [open $report]
  incr drc [regexp -all -line {\S} [read $file]]
  close $file
}
set misses {}
if {$setup < 0} { lappend misses "setup [format %.1f $setup] ps" }
if {$hold < 0} { lappend misses "hold [format %.1f $hold] ps" }
if {$slews} { lappend misses "$slews slew" }
if {$loads} { lappend misses "$loads load" }
if {$drc} { lappend misses "$drc lines of routing violations" }
if {[llength $misses]} {
  error "the ECO's layout misses: [join $misses {, }]"
}

save_stage 12_eco1
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells $netlist_removed_cells $flow_dir/final.v
