# Holds the placed design and the flow's settings to the floorplan and scan targets

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc judge {item ok text} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $item $text]
  if {!$ok} { lappend ::failures $item }
}
proc um {value} {
  expr {$value / double($::dbu)}
}
proc master_area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} { return 99 }
  return $number
}
proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

# Utilization at the floorplan
# The synthesized netlist's cells, flops at their scan twins' area, and the macros, over the core.
set twin_area {}
foreach {plain scan} $scan_twins {
  foreach vt {R L SL} {
    set master [$db findMaster ${scan}_ASAP7_75t_$vt]
    if {$master ne "NULL"} { dict set twin_area ${plain}_ASAP7_75t_$vt [master_area $master] }
  }
}
set counted 0
set file [open $::env(SYNTH_NETLIST)]
while {[gets $file line] >= 0} {
  if {![regexp {^\s+(\w+)\s+\S+\s+\($} $line -> name]} continue
  if {[dict exists $twin_area $name]} {
    set counted [expr {$counted + [dict get $twin_area $name]}]
  } elseif {[set master [$db findMaster $name]] ne "NULL"} {
    set counted [expr {$counted + [master_area $master]}]
  }
}
close $file
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set utilization [expr {$counted / ($core_width * $core_height)}]
judge utilization [expr {abs($utilization - $core_utilization) <= 0.005}] \
  [format "%.2f%% of the core, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
judge aspect [expr {abs($aspect - $outline_aspect) <= 0.005}] [format "die %.2f x %.2f um, ratio %.4f" $die_width $die_height $aspect]

# Macros: facts by instance
set track_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$track_grid getGridPatternY 0] track_origin track_count track_pitch
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set ingress {}
set outputs {}
set ingress_halves {}
set off_track 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [centre $box] x y
  set pin_x {}
  set read_y {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [centre [$iterm getBBox]] px py
    if {($py - $track_origin) % $track_pitch} { incr off_track }
    lappend pin_x $px
    if {[string match rd_out* [[$iterm getMTerm] getName]]} { lappend read_y $py }
  }
  set facts [dict create inst $inst box $box x $x y $y \
    pins_east [expr {[tcl::mathfunc::min {*}$pin_x] > $x}] \
    read_low [expr {[tcl::mathfunc::max {*}$read_y] < $y}]]
  set half ""
  if {[info exists ingress_half_pattern]} {
    regexp -- $ingress_half_pattern [plain_name $inst] -> half
  }
  if {[[$inst getMaster] getName] eq "fakeram7_256x256" || $half ne ""} {
    set index ""
    foreach pattern $ingress_index_patterns {
      if {[regexp -- $pattern [plain_name $inst] -> index]} break
    }
    if {$half eq ""} {
      dict set ingress $index $facts
    } else {
      dict set ingress_halves $index $half $facts
    }
  } else {
    lappend outputs $facts
  }
}
set halves [info exists ingress_half_pattern]
if {$halves} {
  set half_count 0
  dict for {child pair} $ingress_halves { incr half_count [dict size $pair] }
  judge macro_count [expr {[dict size $ingress] == 0 && [dict size $ingress_halves] == 8 && $half_count == 16 && [llength $outputs] == 2}] \
    "$half_count ingress halves of [dict size $ingress_halves] children, [dict size $ingress] whole ingress and [llength $outputs] output macros"
} else {
  judge macro_count [expr {[dict size $ingress] == 8 && [llength $outputs] == 2}] \
    "[dict size $ingress] ingress and [llength $outputs] output macros"
}
judge macro_pins_on_track [expr {$off_track == 0}] "$off_track macro signal pins off the M4 tracks"

# Ingress quads
# In the derivative a child's halves share a level of one column, low half to the west, pins facing the column's
# channel, and the quad's two columns stand back to back across the seam.
set quad_faults {}
foreach {quad children} [expr {$halves ? {} : {west {0 1 2 3} east {4 5 6 7}}}] {
  set members [lmap child $children { if {[dict exists $ingress $child]} { dict get $ingress $child } else { continue } }]
  if {[llength $members] != 4} {
    lappend quad_faults "$quad quad has [llength $members] macros"
    continue
  }
  set xs [lsort -integer -unique [lmap facts $members { dict get $facts x }]]
  set ys [lmap facts $members { dict get $facts y }]
  set quad_middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  if {[llength $xs] != 2} {
    lappend quad_faults "$quad quad is not two columns"
    continue
  }
  foreach facts $members {
    set name [plain_name [dict get $facts inst]]
    set west_column [expr {[dict get $facts x] == [lindex $xs 0]}]
    set upper [expr {[dict get $facts y] > $quad_middle}]
    if {[dict get $facts pins_east] != $west_column} { lappend quad_faults "$name faces away from the channel" }
    if {[dict get $facts read_low] != $upper} { lappend quad_faults "$name turns its read data away from the quad's middle" }
    if {($quad eq "west") != ([dict get $facts x] < $middle_x)} { lappend quad_faults "$name is in the wrong quad" }
  }
  set boxes [lmap facts $members { dict get $facts box }]
  set west_edges {}
  set east_edges {}
  foreach facts $members {
    if {[dict get $facts x] == [lindex $xs 0]} {
      lappend west_edges [[dict get $facts box] xMax]
    } else {
      lappend east_edges [[dict get $facts box] xMin]
    }
  }
  set channel [um [expr {[tcl::mathfunc::min {*}$east_edges] - [tcl::mathfunc::max {*}$west_edges]}]]
  if {abs($channel - $quad_channel_width) > 0.1} { lappend quad_faults [format "$quad channel is %.2f um" $channel] }
  foreach a $boxes {
    foreach b $boxes {
      if {$a ne $b && [$a xMin] == [$b xMin] && ([$a yMax] == [$b yMin] || [overlaps $a $b])} {
        lappend quad_faults "$quad quad has macros that abut or overlap"
      }
    }
  }
}
foreach {quad children} [expr {$halves ? {west {0 1 2 3} east {4 5 6 7}} : {}}] {
  set members [lmap child $children { if {[dict exists $ingress_halves $child]} { set child } else { continue } }]
  if {[llength $members] != 4} {
    lappend quad_faults "$quad quad has [llength $members] children"
    continue
  }
  set ys {}
  set column_edges {}
  foreach child $members {
    set pair [dict get $ingress_halves $child]
    if {[lsort [dict keys $pair]] ne {high low}} {
      lappend quad_faults "child $child has halves [dict keys $pair]"
      continue
    }
    set low [dict get $pair low]
    set high [dict get $pair high]
    lappend ys [dict get $low y]
    if {[dict get $low y] != [dict get $high y]} { lappend quad_faults "child $child has its halves in two levels" }
    if {![dict get $low pins_east] || [dict get $high pins_east]} { lappend quad_faults "child $child has a half facing away from its channel" }
    set channel [um [expr {[[dict get $high box] xMin] - [[dict get $low box] xMax]}]]
    if {abs($channel - $half_channel_width) > 0.1} { lappend quad_faults [format "child $child channel is %.2f um" $channel] }
    dict set column_edges [dict get $low x] [list [[dict get $low box] xMin] [[dict get $high box] xMax]]
    foreach facts [list $low $high] {
      if {($quad eq "west") != ([dict get $facts x] < $middle_x)} { lappend quad_faults "child $child is in the wrong quad" }
    }
  }
  if {[llength $ys] != 4} continue
  set quad_middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  foreach child $members {
    dict for {half facts} [dict get $ingress_halves $child] {
      set upper [expr {[dict get $facts y] > $quad_middle}]
      if {[dict get $facts read_low] != $upper} { lappend quad_faults "child $child $half half turns its read data away from the quad's middle" }
    }
  }
  if {[dict size $column_edges] != 2} {
    lappend quad_faults "$quad quad is not two columns"
    continue
  }
  lassign [lsort -integer [dict keys $column_edges]] west_x east_x
  set seam [um [expr {[lindex [dict get $column_edges $east_x] 0] - [lindex [dict get $column_edges $west_x] 1]}]]
  if {abs($seam - $quad_seam_width) > 0.1} { lappend quad_faults [format "$quad seam is %.2f um" $seam] }
}
set quad_layout [expr {$halves ? "two quads of two columns of facing halves, back to back across a seam, read data to the middle" \
  : "two quads of two facing columns, read data to the middle"}]
judge ingress_quads [expr {![llength $quad_faults]}] [expr {[llength $quad_faults] ? [join [lsort -unique $quad_faults] "; "] : $quad_layout}]

# Output macros
set output_faults {}
if {[llength $outputs] == 2} {
  lassign [lsort -command {apply {{a b} {expr {[dict get $a x] - [dict get $b x]}}}} $outputs] west east
  if {![dict get $west pins_east] || [dict get $east pins_east]} { lappend output_faults "pins do not face each other" }
  if {[dict get $west read_low] || [dict get $east read_low]} { lappend output_faults "read data is not to the north" }
  set between [expr {([[dict get $west box] xMax] + [[dict get $east box] xMin]) / 2}]
  if {abs([um [expr {$between - $middle_x}]]) > 2.0} { lappend output_faults "egress channel is off the middle" }
  if {[um [expr {[$core yMax] - [[dict get $west box] yMax]}]] > 1.0} { lappend output_faults "not at the north end" }
}
judge output_macros [expr {[llength $outputs] == 2 && ![llength $output_faults]}] \
  [expr {[llength $output_faults] ? [join $output_faults "; "] : "north end of the center column, facing the egress"}]

# Keep-outs: no cell in a macro's halo or in a placement blockage
set halo [expr {round($macro_row_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set blockages [lmap blockage [$block getBlockages] { set box [$blockage getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach area [concat $keepouts $blockages] {
    lassign $area x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      incr intruders
      break
    }
  }
}
judge keepouts [expr {$intruders == 0}] "$intruders cells in macro halos or placement blockages"

# Blockages: a row piece without a tap in reach takes no cells
set reach [expr {round($tap_reach * $dbu)}]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set open_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set taps [expr {[dict exists $taps_by_row [$box yMin]] ? [dict get $taps_by_row [$box yMin]] : {}}]
  set blocked 0
  foreach area $blockages {
    lassign $area x0 y0 x1 y1
    if {$x0 <= [$box xMin] && [$box xMax] <= $x1 && $y0 <= [$box yMin] && [$box yMax] <= $y1} { set blocked 1 }
  }
  if {$blocked} continue
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $reach} {
    if {![llength [lmap tap $taps { if {abs($tap - $x) <= $reach} { set tap } else { continue } }]]} {
      incr open_rows
      break
    }
  }
}
judge blockages [expr {$open_rows == 0}] "$open_rows row pieces without a tap in reach and without a blockage"

# Pins: sides and child order
set edges {}
set pin_faults {}
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend pin_faults "[$bterm getName] is not placed"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  lassign [centre $box] x y
  set edge inside
  if {[$box xMin] <= [$die xMin]} { set edge left }
  if {[$box xMax] >= [$die xMax]} { set edge right }
  if {[$box yMin] <= [$die yMin]} { set edge bottom }
  if {[$box yMax] >= [$die yMax]} { set edge top }
  dict set edges [$bterm getName] [list $edge $x $y]
  foreach box [[lindex $pins 0] getBoxes] { dict set pin_layers [[$box getTechLayer] getName] 1 }
}
proc ports_matching {pattern} {
  set found {}
  dict for {name place} $::edges {
    if {[string match $pattern $name]} { dict set found $name $place }
  }
  return $found
}
proc require_edge {pattern edge} {
  dict for {name place} [ports_matching $pattern] {
    if {[lindex $place 0] ne $edge} { lappend ::pin_faults "$name is on the [lindex $place 0] edge, not $edge" }
  }
}
foreach {pattern edge} {child_* bottom pass_in* left pass_out* right parent_* top ahb_* top scan_* top
                        core_clk top core_rst_n top fab_clk top fab_rst_n top} {
  require_edge $pattern $edge
}
set child_span {}
for {set child 0} {$child < 8} {incr child} {
  set xs {}
  foreach {pattern width} {child_flit_valid 1 child_flit_half 1 child_credit 1 child_flit_slot 3 child_flit_row 5 child_flit_data 128} {
    for {set bit [expr {$child * $width}]} {$bit < ($child + 1) * $width} {incr bit} {
      if {[dict exists $edges $pattern\[$bit\]]} { lappend xs [lindex [dict get $edges $pattern\[$bit\]] 1] }
    }
  }
  if {[llength $xs] != 139} {
    lappend pin_faults "child $child has [llength $xs] of its 139 pins"
    continue
  }
  lappend child_span [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}
for {set index 1} {$index < [llength $child_span] - 1} {incr index 2} {
  if {[lindex $child_span $index] >= [lindex $child_span $index+1]} {
    lappend pin_faults "child [expr {$index / 2}] is not wholly west of child [expr {$index / 2 + 1}]"
  }
}
set pass_width [dict size [ports_matching pass_in*]]
for {set bit 0} {$bit < $pass_width} {incr bit} {
  if {![dict exists $edges pass_out\[$bit\]] || [lindex [dict get $edges pass_in\[$bit\]] 2] != [lindex [dict get $edges pass_out\[$bit\]] 2]} {
    lappend pin_faults "pass_in\[$bit\] and pass_out\[$bit\] are not on one track"
  }
}
proc mean_x {pattern} {
  set xs [lmap place [dict values [ports_matching $pattern]] { lindex $place 1 }]
  expr {[llength $xs] ? [tcl::mathop::+ {*}$xs] / double([llength $xs]) : 0}
}
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
if {!([mean_x ahb_*] < [mean_x parent_*] && [mean_x parent_*] < [mean_x scan_*])} {
  lappend pin_faults "the north edge is not AHB, parent, scan from west to east"
}
if {abs([mean_x parent_*] - $die_middle) > 0.1 * [$die dx]} {
  lappend pin_faults "the parent port is not in the middle of the north edge"
}
judge pins [expr {![llength $pin_faults]}] [expr {[llength $pin_faults] ? [join [lrange $pin_faults 0 5] "; "] : "[dict size $edges] pins on their edges, children in order"}]

# Pass-through pins against a reference floorplan (PIN_REFERENCE, a DEF), where the layout must abut the
# reference's copies: each pass_in shape where the reference has it, and each pass_out shape at the same place
# counted from the die's east edge, on the same layer.
if {[info exists ::env(PIN_REFERENCE)]} {
  set file [open $::env(PIN_REFERENCE)]
  set text [read $file]
  close $file
  set reference_faults {}
  if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> -> -> reference_x1 ->] ||
      ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> reference_pins]} {
    lappend reference_faults "no die area or pins in $::env(PIN_REFERENCE)"
    set reference_pins ""
  }
  set reference {}
  foreach {-> name layer x0 y0 x1 y1 x y} [regexp -all -inline -- \
      {- (pass_(?:in|out)\[\d+\]) \+ NET [^\n]*\n\s*\+ PORT\n\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\n\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
      $reference_pins] {
    set shift [expr {[string match pass_out* $name] ? [$die xMax] - $reference_x1 : 0}]
    dict set reference $name [list $layer [expr {$x + $x0 + $shift}] [expr {$y + $y0}] [expr {$x + $x1 + $shift}] [expr {$y + $y1}]]
  }
  set compared 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match pass_* $name]} continue
    if {![dict exists $reference $name]} {
      lappend reference_faults "$name is not in the reference"
      continue
    }
    set shapes {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {$shapes ne [list [dict get $reference $name]]} {
      lappend reference_faults "$name at {$shapes}, the reference's at {[dict get $reference $name]}"
    }
    dict unset reference $name
    incr compared
  }
  if {[dict size $reference]} {
    lappend reference_faults "[dict size $reference] reference pins missing here, such as [lindex [dict keys $reference] 0]"
  }
  if {$compared == 0} { lappend reference_faults "no pass-through pins compared" }
  judge pass_pins_reference [expr {![llength $reference_faults]}] [expr {[llength $reference_faults] ? \
    [join [lrange $reference_faults 0 3] "; "] : "$compared pass-through pins as in [file tail $::env(PIN_REFERENCE)], east ones from the east edge"}]
}

# Routing layers: signals on M1 to M7
set layer_faults {}
foreach {setting range} [list signal_layers $signal_layers clock_layers $clock_layers] {
  lassign [split $range -] low high
  if {[layer_number $low] < 1 || [layer_number $high] > 7} { lappend layer_faults "$setting is $range" }
}
foreach {setting layer} [list pin_layer_horizontal $pin_layer_horizontal pin_layer_vertical $pin_layer_vertical] {
  if {[layer_number $layer] > 7} { lappend layer_faults "$setting is $layer" }
}
foreach layer [dict keys $pin_layers] {
  if {[layer_number $layer] > 7} { lappend layer_faults "pins on $layer" }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[layer_number [[$shape getTechLayer] getName]] > 7} { lappend layer_faults "[$net getName] has wires on [[$shape getTechLayer] getName]" }
    }
  }
}
judge routing_layers [expr {![llength $layer_faults]}] [expr {[llength $layer_faults] ? [join [lrange $layer_faults 0 5] "; "] : "signals $signal_layers, clocks $clock_layers, pins on [join [lsort [dict keys $pin_layers]] {, }]"}]

# Scan chains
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
proc through_buffers {net} {
  set found {}
  set pending [list $net]
  for {set depth 0} {$depth < 32 && [llength $pending]} {incr depth} {
    set next {}
    foreach net $pending {
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} { lappend found [list port [$bterm getName]] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
          lappend found [list flop $inst]
        } elseif {[repeater $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend next [$output getNet] }
          }
        }
      }
    }
    set pending $next
  }
  return $found
}
# The repairs buffer the enable in chains of 30 and more repeaters, inverter pairs among them, so the pin must
# reach the port through repeaters with an even count of inverters.
proc driven_from_port {iterm port} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$net ne "NULL" && $depth < 200} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return [expr {!$inverted}] }
    }
    set next NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal] && [repeater [$candidate getInst]]} {
        set next [repeater_input [$candidate getInst]]
        if {[regexp {^(CK)?INV} [[[$candidate getInst] getMaster] getName]]} {
          set inverted [expr {!$inverted}]
        }
      }
    }
    if {$next eq "NULL"} { return 0 }
    set net [$next getNet]
  }
  return 0
}
proc captures_crossing {inst domain} {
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
        if {[dict exists $::domains [$driver getName]]} {
          if {[dict get $::domains [$driver getName]] ne $domain} { return 1 }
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

set domains {}
set enable_faults 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    dict set domains [$inst getName] [clock_root [$inst findITerm CLK]]
  }
  if {[regexp {^(SDF|ICG)} $master] && ![driven_from_port [$inst findITerm SE] $scan_enable_port]} {
    incr enable_faults
  }
}
judge scan_enable [expr {$enable_faults == 0}] "$enable_faults scan flops and clock gates whose SE is not on $scan_enable_port"

set chain_faults {}
set visited {}
set lengths {}
set chain_count [tcl::mathop::+ {*}[dict values $scan_chains]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm $scan_in_port\[$chain\]]
  if {$scan_in eq "NULL"} {
    lappend chain_faults "no $scan_in_port\[$chain\]"
    continue
  }
  set net [$scan_in getNet]
  set flops {}
  set end ""
  while {1} {
    set loads [through_buffers $net]
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $chain forks or stops after [llength $flops] flops"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $visited [$object getName]]} {
      lappend chain_faults "chain $chain meets [plain_name $object] twice"
      break
    }
    dict set visited [$object getName] $chain
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "$scan_out_port\[$chain\]"} {
    lappend chain_faults "chain $chain ends at '$end'"
    continue
  }
  set chain_domains [lsort -unique [lmap flop $flops { dict get $domains [$flop getName] }]]
  if {[llength $chain_domains] != 1} {
    lappend chain_faults "chain $chain mixes [join $chain_domains {, }]"
    continue
  }
  if {[captures_crossing [lindex $flops end] $chain_domains]} {
    lappend chain_faults "chain $chain ends on [plain_name [lindex $flops end]], which captures a crossing"
  }
  dict lappend lengths $chain_domains [llength $flops]
}
foreach {domain count} $scan_chains {
  set found [expr {[dict exists $lengths $domain] ? [dict get $lengths $domain] : {}}]
  if {[llength $found] != $count} {
    lappend chain_faults "$domain has [llength $found] chains, not $count"
  } elseif {[tcl::mathfunc::max {*}$found] - [tcl::mathfunc::min {*}$found] > 1} {
    lappend chain_faults "$domain chains run from [tcl::mathfunc::min {*}$found] to [tcl::mathfunc::max {*}$found] flops"
  }
}
if {[dict size $visited] != [dict size $domains]} {
  lappend chain_faults "[expr {[dict size $domains] - [dict size $visited]}] scan flops are in no chain"
}
set summary [lmap {domain count} $scan_chains { expr {[dict exists $lengths $domain] ? "$count on $domain ([tcl::mathfunc::min {*}[dict get $lengths $domain]] to [tcl::mathfunc::max {*}[dict get $lengths $domain]] flops)" : "$domain missing"} }]
judge scan_chains [expr {![llength $chain_faults]}] [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 5] "; "] : [join $summary ", "]}]

# Threshold flavours
# The share counts the cells that the SLVT target counts, so taps, fill and decap cells are left out.
source scripts/slvt_cells.tcl
lassign [slvt_cell_counts $block] slvt cells
judge slvt_share [expr {$cells > 0 && $slvt <= $slvt_share_limit * $cells}] [format "%.1f%% of %d cells, limit %.0f%%" [expr {100.0 * $slvt / max($cells, 1)}] $cells [expr {100 * $slvt_share_limit}]]

if {[llength $failures]} {
  error "floorplan check failed: [join $failures {, }]"
}
puts "floorplan check passed"
