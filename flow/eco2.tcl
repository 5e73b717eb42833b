# Metal-only ECO 2 on the routed base of the 1 GHz grade: a TIMEOUT of 1 acts as 2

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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Registers of the round limit
# Each slot holds the limit's bit 0 and bit 1 and the flag of a limit of one. Their D pins carry the synchronous
# reset already (d = ~rst & value), and the eight slots share one source net for each, behind repair buffers.
set names {bit0 {limit\\?\[0\\?\]} bit1 {limit\\?\[1\\?\]} one limit_one}
set registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  dict for {key pattern} $names {
    if {[regexp "^u_tracker\\.g_slot\\\\?\\\[(\\d)\\\\?\\\]\\.${pattern}\\\$" [$inst getName] -> slot]} {
      dict lappend registers $key $inst
    }
  }
}
dict for {key pattern} $names {
  if {![dict exists $registers $key] || [llength [dict get $registers $key]] != 8} {
    error "expected 8 registers for $key, found [expr {[dict exists $registers $key] ? [llength [dict get $registers $key]] : 0}]"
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

proc source_net {net} {
  set inst [driver $net]
  while {[repeater $inst] && [string match BUF* [[$inst getMaster] getName]]} {
    set net [[repeater_input $inst] getNet]
    set inst [driver $net]
  }
  return $net
}

# Every sink behind a net's buffers must be one of the given D pins, so that the new value reaches nothing else.
proc sinks_behind {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[repeater $inst] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend sinks {*}[sinks_behind [[repeater_output $inst] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set sources {}
dict for {key insts} $registers {
  set found {}
  foreach inst $insts {
    lappend found [source_net [[$inst findITerm D] getNet]]
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    error "the slots' $key registers have [llength $found] source nets"
  }
  set net [lindex $found 0]
  set expected [lsort [lmap inst $insts { $inst findITerm D }]]
  if {[lsort [sinks_behind $net]] ne $expected} {
    error "source net [$net getName] of $key reaches more than the $key registers"
  }
  dict set sources $key $net
  puts "eco2: $key source net [$net getName], driven by [[driver $net] getName] ([[[driver $net] getMaster] getName])"
}

# Spares
# A spare is free while every input is on its cluster's tie net and its output is open. The change takes the
# free spare of each kind nearest to the pins that it joins.
proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set inst [driver $net]
  string match TIE* [[$inst getMaster] getName]
}

proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![tie_net [$iterm getNet]]} {
      return 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

proc nearest_spare {kind iterms} {
  lassign [centre $iterms] x y
  set best {}
  foreach inst [$::block getInsts] {
    if {![regexp "^spare_\\d+_${kind}_\\d+\$" [$inst getName]] || ![free_spare $inst]} continue
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {![llength $best]} {
    error "no free spare of kind $kind"
  }
  puts [format "eco2: spare %s for %s, %.1f um from the centre of its pins" [[lindex $best 1] getName] $kind \
    [expr {[lindex $best 0] / double($::dbu)}]]
  lindex $best 1
}

proc nearest_tie {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  set best {}
  foreach inst [$::block getInsts] {
    if {![regexp {^spare_\d+_tie_low$} [$inst getName]]} continue
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance [[repeater_output $inst] getNet]]
    }
  }
  lindex $best 1
}

proc loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# Timing before the change
proc extract {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

proc limit_slack {label} {
  set pins [lmap inst [concat {*}[dict values $::registers]] { get_pins [$inst getName]/D }]
  set setup [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_max }]]
  use_derates FF
  set hold [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_min }]]
  use_derates SS
  puts [format "eco2: %s, round limit registers' D pins, worst setup %.1f ps at SS, worst hold %.1f ps at FF" $label \
    $setup $hold]
}

use_derates SS
extract $flow_dir/eco2_before.spef
limit_slack before

# The change
# bit 0 takes bit0 ^ one, since a limit of one has bit 0 set, so that the XOR clears it where the limit is one.
# bit 1 takes bit1 | one. The flag of a limit of one is tied low, as no round limit is one any more.
set bit0 [dict get $sources bit0]
set bit1 [dict get $sources bit1]
set one [dict get $sources one]
set touched [list $bit0 $bit1 $one]

proc rewire {kind inputs output_name old} {
  set loads [loads $old]
  set spare [nearest_spare $kind [concat $loads [repeater_output_of [driver $old]]]]
  set index 0
  foreach iterm [$spare getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend ::touched [$iterm getNet]
    $iterm disconnect
    $iterm connect [lindex $inputs $index]
    incr index
  }
  if {$index != [llength $inputs]} {
    error "spare [$spare getName] has $index inputs, not [llength $inputs]"
  }
  set net [odb::dbNet_create $::block $output_name]
  [repeater_output_of $spare] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::touched $net
  lappend ::used $spare
}

proc repeater_output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
}

# The spares and their tie nets are kept from the repairs, and an edit of a kept object stops, so they are
# released for the change and kept again after it.
set kept {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]] && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend kept $net
  }
}

set used {}
set one_loads [loads $one]
rewire xor2 [list $bit0 $one] eco2_limit_bit0 $bit0
rewire or2 [list $bit1 $one] eco2_limit_bit1 $bit1
foreach iterm $one_loads {
  set tie [nearest_tie $iterm]
  $iterm disconnect
  $iterm connect $tie
  lappend touched $tie
}

# Routing of the changed nets
# Only the changed nets lose their wires. The global route keeps them on M2 to M5, and the clock nets are
# routed first and give way last, so that the router moves signal wires rather than the tree.
set touched [lsort -unique $touched]
puts "eco2: [llength $touched] nets changed: [join [lmap net $touched { $net getName }] {, }]"

set clock_nets $clock_ports
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
}

# The base keeps layer rules on the pass-through hop and other nets that its route could not fully meet, and the
# detailed route would lay those nets anew to try again. The rules are dropped for this session, so that the
# router leaves every unchanged net as it is.
release_net_layers [lmap net [$block getNets] { expr {[$net isSpecial] ? [continue] : [$net getName]} }]
set_routing_layers -signal $eco2_signal_layers -clock $trunk_layers
global_route -start_incremental
foreach net $touched {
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
route_first $clock_nets $flow_dir/reports/eco2_drc.rpt
foreach object $kept {
  $object setDoNotTouch 1
}

# Report of the used spares and changed nets
set report [open $flow_dir/reports/eco2_cells.txt w]
puts $report [format "%-24s %-22s %9s %9s  %s" cell master x_um y_um inputs]
foreach inst $used {
  lassign [$inst getLocation] x y
  set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]" : [continue]} }]
  puts $report [format "%-24s %-22s %9.3f %9.3f  %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [join $inputs " "]]
}
close $report
set file [open $flow_dir/reports/eco2_nets.txt w]
puts $file [join [lsort [lmap net $touched { $net getName }]] "\n"]
close $file

check_placement -verbose -report_file_name $flow_dir/reports/eco2_placement.rpt

# Timing on the routed wires
extract $flow_dir/eco2_after.spef
limit_slack after
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -through [get_pins [lmap inst $used { expr {"[$inst getName]/Y"} }]] -format full_clock_expanded \
  -fields {slew cap fanout}
use_derates FF
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay min -through [get_pins [lmap inst $used { expr {"[$inst getName]/Y"} }]] -format full_clock_expanded
use_derates SS
puts [format "eco2: whole design, setup %.1f ps at SS, hold %.1f ps at FF, %d slew and %d load misses" $setup $hold $slews $loads]

# The stage stops on a miss of the routed layout
set file [open $flow_dir/reports/eco2_drc.rpt]
set drc [regexp -all -line {\S} [read $file]]
close $file
set misses {}
if {$setup < 0} { lappend misses "setup [format %.1f $setup] ps" }
if {$hold < 0} { lappend misses "hold [format %.1f $hold] ps" }
if {$slews} { lappend misses "$slews slew" }
if {$loads} { lappend misses "$loads load" }
if {$drc} { lappend misses "$drc lines of routing violations" }
if {[llength $misses]} {
  error "the ECO's layout misses: [join $misses {, }]"
}

save_stage 12_eco2
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells $netlist_removed_cells $flow_dir/final.v
