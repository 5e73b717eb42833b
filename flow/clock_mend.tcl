# Clock slew mend on the routed design, after the ECO round
# The ECO round judges clock slews on the place-and-route tool's own extraction, which leaves the vias' resistance
# out and reads some clock slews lower than sign-off's extraction (tools/README.rst). This stage reads the routed
# design with parasitics that the open extractor takes from its DEF with the vias priced, as sign-off's extraction
# prices them (scripts/extract_layout.tcl), finds every clock net that reaches a pin over the limit at SS, and
# routes those nets again on a rule of double width and double spacing on the trunk layers, which about halves
# their wires' resistance.
# No cell changes or moves, so the netlist, the placement and the fill stay as they are. A design with no pin over
# the limit is written as it came. The own check of clock slew on the final layout judges the result.

source scripts/timing_session.tcl
source [file join [file dirname [info script]] common.tcl]
source tools/route_first.tcl
source scripts/clock_tree_pins.tcl

# Settings of the stage
set clock_mend_rule clock_mend_wide
set clock_mend_width {M6:M7 *2}
set clock_mend_spacing {M6:M7 *2}

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $trunk_layers

# Nets over the limit, each with its worst pin
set over {}
dict for {name pin} [clock_tree_pins $clock_ports] {
  set slew [get_property $pin slew_max]
  if {$slew <= $clock_slew_limit} continue
  if {[get_property $pin is_port]} {
    error "clock mend: port $name reads $slew ps, which no route of the block can mend"
  }
  set net_name [get_full_name [expr {[get_property $pin direction] eq "output" ? [get_property $pin net] : [get_nets -of_objects $pin]}]]
  if {![dict exists $over $net_name] || [lindex [dict get $over $net_name] 1] < $slew} {
    dict set over $net_name [list $name $slew]
  }
}
dict for {net_name worst} $over {
  puts [format "clock mend: %s, worst pin %s at %.2f ps" $net_name {*}$worst]
}
puts "clock mend: [dict size $over] clock nets over $clock_slew_limit ps at $corner"

if {[dict size $over]} {
  create_ndr -name $clock_mend_rule -width $clock_mend_width -spacing $clock_mend_spacing
  global_route -start_incremental
  set nets {}
  foreach net_name [dict keys $over] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "clock mend: net $net_name is not in the design"
    }
    assign_ndr -ndr $clock_mend_rule -net $net_name
    # As in the ECO round, the global route plans again only a net whose pins it sees change, so one pin is
    # taken off and put back after the wire is gone.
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
    lappend nets $net_name
  }
  global_route -end_incremental
  set report $flow_dir/reports/clock_mend_drc.rpt
  route_first $nets $report
  if {[file size $report]} {
    error "clock mend: the router left violations in $report"
  }
}

save_stage 12_clock
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells $netlist_removed_cells $flow_dir/final.v
