# ECO round on the routed design: mends the last setup, hold, slew and load misses on extracted wires

source [file join [file dirname [info script]] common.tcl]
source tools/route_first.tcl

# Both corners, so that hold is mended at the fast one too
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
read_db $flow_dir/10_final.odb
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $trunk_layers
set block [ord::get_db_block]

# Clock nets keep the lead in every route of the round, as in the routing stage.
set clock_nets $clock_ports
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
}

# Routed wires for the timer
proc extract {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

proc misses {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  use_derates FF
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  use_derates SS
  list $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}

# Clock gate enables behind buffer chains
# Slew repair strings buffers along a wire, so that a clock gate's enable can sit behind several in series. Where
# the settings ask for it (eco_enable_stars), every buffer of such a chain takes its input from the chain's root
# in the first round, so that each enable passes one buffer.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc enable_stars {} {
  set moved {}
  foreach inst [$::block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm ENA] getNet]
    if {$net eq "NULL"} continue
    set chain {}
    set driver [net_driver $net]
    while {$driver ne "NULL" && [repeater $driver] && [string match BUF* [[$driver getMaster] getName]]
           && ![$driver isDoNotTouch]} {
      lappend chain $driver
      set net [[repeater_input $driver] getNet]
      set driver [net_driver $net]
    }
    foreach buffer [lrange $chain 0 end-1] {
      set input [repeater_input $buffer]
      if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
        lappend moved $buffer
      }
    }
  }
  return $moved
}

# Rounds
# Each round extracts the routed wires, repairs with margins for the sign-off extraction and reroutes what it
# changed. A round that changes no cell ends the loop, so that an ECO with nothing to mend writes the design as
# it came; rerouted wires can bring new slew misses, which the next round mends.
for {set round 1} {$round <= $eco_rounds} {incr round} {
  extract $flow_dir/11_eco_$round.spef
  lassign [misses] setup hold slews loads
  puts [format "eco: round %d, setup %.1f ps, hold %.1f ps, %d slew and %d load misses" $round $setup $hold $slews $loads]

  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  set rewired {}
  if {$round == 1 && [info exists eco_enable_stars] && $eco_enable_stars} {
    set rewired [enable_stars]
    puts "eco: round 1, [llength $rewired] enable buffers moved to their chain's root"
  }
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_setup $eco_setup_margin
  # As in the earlier stages, the delay cells of hold repair leave some nets over the slew limit, so both
  # repairs run twice.
  unset_dont_use $hold_delay_cells
  use_derates FF
  if {$port_hold_margin > 0} {
    lassign [pad_port_hold $port_hold_margin] short padded
    puts "eco: round $round, $short input port paths under $port_hold_margin ps of hold, $padded padded"
  }
  repair_hold $eco_hold_margin
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_hold $eco_hold_margin
  use_derates SS
  set_dont_use $hold_delay_cells
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

  # Only new and changed cells move
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  foreach inst $rewired {
    if {$inst ni $changed} {
      lappend changed $inst
    }
  }
  set added [llength [lmap inst $changed { if {[dict exists $before [$inst getName]]} continue; set inst }]]
  set removed [expr {[dict size $before] - [llength [$block getInsts]] + $added}]
  if {[llength $changed] || $removed} {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Wires of the nets that reach a new, changed or moved cell are routed again
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
        dict set touched [$net getName] $net
      }
    }
  }
  # Nets still over the slew limit after the repairs are long wires that detour around crowded M6 over the
  # macros, where no buffer can stand. They are routed again ahead of the others, after the clocks, so that
  # they take the straight way.
  # The limit is tightened by the margin for this look only.
  set first {}
  set_max_transition [expr {$data_slew_limit * (1 - $eco_slew_margin / 100.0)}] [current_design]
  with_output_to_variable text { report_check_types -max_slew -violators }
  set_max_transition $data_slew_limit [current_design]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pins [get_pins -quiet $name]
    set net [expr {[llength $pins] ? [$block findNet [get_full_name [get_nets -of_objects $pins]]] : [[$block findBTerm $name] getNet]}]
    if {[$net isDoNotTouch]} continue
    dict set touched [$net getName] $net
    lappend first [$net getName]
  }
  set first [lsort -unique $first]
  puts "eco: round $round, [llength $changed] cells new or changed, $removed removed, [dict size $touched] nets routed again, [llength $first] of them first"

  # The global route plans again only the nets whose pins it sees change, so each touched net has a pin taken
  # off and put back; without that, a net whose wire is gone gets no route at all.
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    # A pin of a clock cell, which the repairs keep untouched, cannot be taken off.
    foreach iterm [$net getITerms] {
      if {![[$iterm getInst] isDoNotTouch]} {
        $iterm disconnect
        $iterm connect $net
        break
      }
    }
  }
  # The router runs even after a round without changes, since the global route may take wires off nets that a
  # repair tried and took back.
  global_route -end_incremental
  route_first [concat $first $clock_nets] $flow_dir/reports/eco_drc_$round.rpt
  filler_placement $fill_cells
  global_connect
  if {![llength $changed] && !$removed && ![llength $first]} break
}
check_supplies
check_placement -verbose -report_file_name $flow_dir/reports/eco_placement.rpt

save_stage 11_eco
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells $netlist_removed_cells $flow_dir/final.v

# Final timing on the written wires
extract $flow_dir/11_eco.spef
lassign [misses] setup hold slews loads
puts [format "eco: after, setup %.1f ps, hold %.1f ps, %d slew and %d load misses" $setup $hold $slews $loads]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Clock network from each clock port, through buffers and gates to the register clock pins
proc clock_network {clock} {
  set nets {}
  set pending [list [[$::block findBTerm $clock] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [sta::is_clock [pin_of $output]]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc pin_of {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Clock transition
# Every pin of the trees, clock pins of registers, gates and macros included, at the worst corner.
set file [open $flow_dir/reports/final_clock_slew.txt w]
set worst {0 none}
set over 0
foreach clock $clock_ports {
  set clock_worst {0 none}
  set pins 0
  foreach net [clock_network $clock] {
    foreach iterm [$net getITerms] {
      set slew [get_property [pin_of $iterm] slew_max]
      incr pins
      if {$slew > $clock_slew_limit} {
        puts $file [format "over %s %.1f ps" [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $slew]
        incr over
      }
      if {$slew > [lindex $clock_worst 0]} {
        set clock_worst [list $slew [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  puts $file [format "%s: %d pins, worst transition %.1f ps at %s" $clock $pins {*}$clock_worst]
  if {[lindex $clock_worst 0] > [lindex $worst 0]} {
    set worst $clock_worst
  }
}
close $file
puts [format "eco: worst clock transition %.1f ps at %s, %d pins over %.0f ps" {*}$worst $over $clock_slew_limit]

# Trunk layers
# The trunk runs from a clock port through repeaters to the inputs of the last level of buffers: a net of the
# walk that feeds a buffer is trunk, and one that feeds only gates, registers and macros is not. Its wire is added
# up by layer from the routed shapes, each segment at its length less its width; vias count for nothing.
set file [open $flow_dir/reports/final_trunk_layers.txt w]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set dbu [$block getDbUnitsPerMicron]
set total 0
set upper 0
foreach clock $clock_ports {
  set lengths {}
  set nets 0
  set pending [list [[$block findBTerm $clock] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [repeater [$iterm getInst]]} {
        lappend next [[repeater_output [$iterm getInst]] getNet]
      }
    }
    if {![llength $next]} continue
    lappend pending {*}$next
    incr nets
    if {[$net getWire] eq "NULL"} {
      error "trunk net [$net getName] has no wire"
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} continue
      set length [expr {(max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])) / double($dbu)}]
      set layer [[$shape getTechLayer] getName]
      dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0) + $length}]
    }
  }
  set clock_total [tcl::mathop::+ 0 {*}[dict values $lengths]]
  set clock_upper 0
  foreach layer $trunk_layer_names {
    if {[dict exists $lengths $layer]} {
      set clock_upper [expr {$clock_upper + [dict get $lengths $layer]}]
    }
  }
  puts $file [format "%s: %d nets, %.1f um of wire, %.1f um on %s (%.2f%%)" $clock $nets $clock_total $clock_upper \
    [join $trunk_layer_names " and "] [expr {$clock_total > 0 ? 100.0 * $clock_upper / $clock_total : 0}]]
  foreach layer [lsort [dict keys $lengths]] {
    puts $file [format "  %-3s %9.1f um" $layer [dict get $lengths $layer]]
  }
  set total [expr {$total + $clock_total}]
  set upper [expr {$upper + $clock_upper}]
}
if {$total <= 0} {
  close $file
  error "the trunks have no wire"
}
set share [expr {100.0 * $upper / $total}]
puts $file [format "all: %.1f um of wire, %.2f%% on %s, at least %.1f%% asked" $total $share [join $trunk_layer_names " and "] $trunk_share_min]
close $file
puts [format "eco: trunk wire %.1f um, %.2f%% on %s" $total $share [join $trunk_layer_names " and "]]

if {$over} {
  error "$over clock pins are over the transition limit, see $flow_dir/reports/final_clock_slew.txt"
}
if {$share < $trunk_share_min} {
  error "the trunks have [format %.2f $share]% of their wire on [join $trunk_layer_names { and }], see $flow_dir/reports/final_trunk_layers.txt"
}
