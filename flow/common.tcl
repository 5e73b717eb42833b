# Shared steps of the flow stages

source [file join [file dirname [info script]] settings.tcl]
source tools/net_layers.tcl
source tools/extraction_rules.tcl
source tools/repair.tcl

set flow_dir $::env(FLOW_DIR)
set design_top $::env(DESIGN_TOP)

proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach library $::slow_libs {
    read_liberty $library
  }
}

# Constraints of a mode at the flow's corner
proc read_constraints {{mode func}} {
  read_sdc constraints/$mode.sdc
  source $::platform_dir/setRC.tcl
  # Behind the clock tree the estimates go by the extraction rules. Global placement and the tree itself keep the
  # average wire: on the rules they left 2 tracks of global-route overflow and the macros' clock buffers at 40.7 ps.
  if {[info exists ::clock_tree_built]} {
    use_extraction_rules
  }
}

# Derates of one corner for the whole session. A session with both corners carries the slow corner's derates,
# whose aging on the late clock reads the fast corner's hold some 5 ps worse than sign-off, which times the
# fast corner with its own, so hold is repaired and measured on the fast corner's derates, where it binds.
proc use_derates {corner} {
  set ::flow_corner $corner
  source constraints/derate.tcl
}

proc open_stage {stage {mode func}} {
  read_libraries
  read_db $::flow_dir/$stage.odb
  read_constraints $mode
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# The pass-through hop's nets, between its driver, its four repeaters and the east stage, keep to their layer.
proc hold_pass_hop {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match pass_repeater_* [$inst getName]]} continue
    lappend nets [[repeater_input $inst] getNet] [[repeater_output $inst] getNet]
  }
  set names [lsort -unique [lmap net $nets { $net getName }]]
  if {![llength $names]} {
    error "no pass-through repeaters found"
  }
  hold_net_layers $names $::pass_hop_layer
  return $nets
}

# Hold at the register pins that input ports reach, kept to the margin by one delay cell at each pin whose setup
# has room. The hold repair would put its cells on the port's net ahead of the split, where they slow every load
# of the port, clock gate enables too, so the stages run this first, with the fast corner's derates.
proc pad_port_hold {margin} {
  set short {}
  foreach path [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    set pin [$path endpoint]
    if {[sta::Pin_is_top_level_port $pin] || [[[sta::sta_to_db_pin $pin] getInst] isDoNotTouch]} continue
    lappend short $pin
  }
  use_derates SS
  set room [lmap pin $short { expr {[sta::time_sta_ui [get_property $pin slack_max]] > $::port_hold_setup_room ? $pin : [continue]} }]
  use_derates FF
  foreach pin $room {
    insert_buffer -buffer_cell $::port_hold_cell -load_pins [list $pin] -buffer_name port_hold -net_name port_hold_net
  }
  list [llength $short] [llength $room]
}

proc save_stage {stage} {
  write_db $::flow_dir/$stage.odb
  write_def $::flow_dir/$stage.def
}

# Stops the stage where the constraints leave a port or an endpoint untimed
proc check_constraints {report} {
  check_setup -verbose > $report
  set file [open $report]
  set text [string trim [read $file]]
  close $file
  if {$text ne ""} {
    error "constraints are incomplete, see $report"
  }
}

# Stops the stage at a macro that is unplaced, off the grid, outside the core or over another
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed in place"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      error "macro $name stands in [$inst getOrient], which turns its pin edge"
    }
    set box [$inst getBBox]
    foreach edge [list [$box xMin] [$box yMin]] {
      if {$edge % $grid} {
        error "macro $name is off the manufacturing grid"
      }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    foreach {other x0 y0 x1 y1} $boxes {
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Stops the stage at a cell whose supply pin is on no net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
}

# A repeater is a cell with one signal input and one output, buffer or inverter.
proc repeater {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs } else { incr outputs }
  }
  expr {$inputs == 1 && $outputs == 1}
}
proc repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
}
proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
}
