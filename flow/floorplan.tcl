# Floorplan: outline, macros, taps and pins

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $design_top
read_constraints func
check_constraints $flow_dir/reports/floorplan_check_setup.txt

# Counted area
# Flops count at their scan twins' area, since the swap follows before placement.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set twin_area {}
foreach {plain scan} $scan_twins {
  foreach vt {R L SL} {
    set master [$db findMaster ${scan}_ASAP7_75t_$vt]
    if {$master ne "NULL"} {
      dict set twin_area ${plain}_ASAP7_75t_$vt [expr {[$master getWidth] * [$master getHeight]}]
    }
  }
}
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[dict exists $twin_area [$master getName]]} {
    set cell_area [expr {$cell_area + [dict get $twin_area [$master getName]]}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set cell_area [expr {$cell_area / double($dbu * $dbu)}]
set macro_area [expr {$macro_area / double($dbu * $dbu)}]
puts [format "counted area: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Outline
set site_object [[lindex [$db getLibs] 0] findSite $site]
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]
puts [format "utilization of the frozen core: %.2f%%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin_x}]
set die_y1 [expr {$core_y1 + $core_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "core %.3f x %.3f um" $core_width $core_height]

# Macro origins on the grid
# The macros' signal pins are centred 0.012 um above a multiple of the M4 pitch in their own frame, as the M4
# tracks are above the die's edge. An upright macro therefore goes on a multiple of the pitch and a flipped one,
# whose pins mirror about its height of a whole number of pitches, half a pitch above it.
proc snap {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}
proc on_track_y {value flipped} {
  set offset [expr {$flipped ? $::macro_y_grid / 2 : 0}]
  expr {[snap [expr {$value - $offset}] $::macro_y_grid] + $offset}
}
proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
proc macro_index {inst patterns} {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $patterns {
    if {[regexp -- $pattern $name -> index]} {
      return $index
    }
  }
  error "no child index in macro name [$inst getName]"
}
proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set ingress_macros {}
set ingress_halves {}
set output_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x256 { dict set ingress_macros [macro_index $inst $ingress_index_patterns] $inst }
    fakeram_256x128 {
      # In the derivative each ingress buffer is two 256x128 halves, told from the output macros by name
      if {[info exists ingress_half_pattern] && [regexp -- $ingress_half_pattern [string map {\\ {}} [$inst getName]] -> half]} {
        dict set ingress_halves [macro_index $inst $ingress_index_patterns] $half $inst
      } else {
        lappend output_macros $inst
      }
    }
  }
}
set halves [expr {[dict size $ingress_halves] > 0}]
if {$halves} {
  set half_count [tcl::mathop::+ {*}[lmap child [dict keys $ingress_halves] { dict size [dict get $ingress_halves $child] }]]
  if {[dict size $ingress_macros] != 0 || [dict size $ingress_halves] != 8 || $half_count != 16 || [llength $output_macros] != 2} {
    error "expected 16 ingress halves of 8 children and 2 output macros, found $half_count halves of\
      [dict size $ingress_halves] children, [dict size $ingress_macros] whole ingress macros and [llength $output_macros] output macros"
  }
} elseif {[dict size $ingress_macros] != 8 || [llength $output_macros] != 2} {
  error "expected 8 ingress and 2 output macros, found [dict size $ingress_macros] and [llength $output_macros]"
}

# Ingress quads
# Each quad is two columns of two macros with their pin edges facing one channel. Read data faces the quad's
# middle and write data its ends, so the lower macros are flipped.
# In the derivative each column is a child's two halves in each level, low half to the west, with their pin
# edges facing the column's own channel, and the quad's two columns stand back to back across a seam that holds
# the pass-through hop's repeaters.
if {$halves} {
  lassign [size_of fakeram_256x128] half_width ingress_height
  set quad_width [expr {4 * $half_width + 2 * $half_channel_width + $quad_seam_width}]
} else {
  lassign [size_of fakeram7_256x256] ingress_width ingress_height
  set quad_width [expr {2 * $ingress_width + $quad_channel_width}]
}
set quad_x0(west) [snap [expr {$core_x0 + $pass_column_width}] $macro_x_grid]
set quad_x0(east) [snap [expr {$core_x1 - $pass_column_width - $quad_width}] $macro_x_grid]
set upper_y [on_track_y [expr {$core_y1 - $ingress_height}] 0]
set lower_y [on_track_y [expr {$upper_y - $column_gap - $ingress_height}] 1]
# West edges of the halves in a quad, from its west edge, by column and by side of the column's channel
if {$halves} {
  set column_step [expr {2 * $half_width + $half_channel_width + $quad_seam_width}]
  set half_offsets [dict create \
    west [dict create west 0 east [expr {$half_width + $half_channel_width}]] \
    east [dict create west $column_step east [expr {$column_step + $half_width + $half_channel_width}]]]
}
foreach child [lsort -integer [dict keys $ingress_halves]] {
  set quad [expr {$child < 4 ? "west" : "east"}]
  lassign [lindex $quad_slots [expr {$child % 4}]] column level
  set y [expr {$level eq "upper" ? $upper_y : $lower_y}]
  foreach half {low high} {
    set side [expr {$half eq "low" ? "west" : "east"}]
    set x [snap [expr {$quad_x0($quad) + [dict get $half_offsets $column $side]}] $macro_x_grid]
    if {$side eq "west"} {
      set orientation [expr {$level eq "upper" ? "MY" : "R180"}]
    } else {
      set orientation [expr {$level eq "upper" ? "R0" : "MX"}]
    }
    place_at [dict get $ingress_halves $child $half] $x $y $orientation
  }
}
foreach child [lsort -integer [dict keys $ingress_macros]] {
  set quad [expr {$child < 4 ? "west" : "east"}]
  lassign [lindex $quad_slots [expr {$child % 4}]] column level
  if {$column eq "west"} {
    set x $quad_x0($quad)
    set orientation [expr {$level eq "upper" ? "MY" : "R180"}]
  } else {
    set x [snap [expr {$quad_x0($quad) + $ingress_width + $quad_channel_width}] $macro_x_grid]
    set orientation [expr {$level eq "upper" ? "R0" : "MX"}]
  }
  set y [expr {$level eq "upper" ? $upper_y : $lower_y}]
  place_at [dict get $ingress_macros $child] $x $y $orientation
}

# Output macros
# They stand at the north end of the center column, pins facing the egress between them, with read data to the
# north under the parent pins.
lassign [size_of fakeram_256x128] output_width output_height
set middle [expr {($core_x0 + $core_x1) / 2}]
set output_y [on_track_y [expr {$core_y1 - $output_height}] 1]
set output_x(west) [snap [expr {$middle - $egress_channel_width / 2 - $output_width}] $macro_x_grid]
set output_x(east) [snap [expr {$middle + $egress_channel_width / 2}] $macro_x_grid]
set output_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $output_macros]
place_at [lindex $output_macros 0] $output_x(west) $output_y R180
place_at [lindex $output_macros 1] $output_x(east) $output_y MX
check_macros

# Quad channels
# The first level of each quad's bank select is kept in its channel, between the read-data pins of its four macros,
# so that only one word per lane crosses to the lanes. The region spans the whole channel, so that the select's
# outputs leave it spread over the channel's height.
set channel_y0 [expr {$lower_y + $macro_row_halo}]
set channel_y1 [expr {$upper_y + $ingress_height - $macro_row_halo}]
# In the derivative the region is both of the quad's channels, each between the read-data pins of two children.
foreach quad {west east} {
  if {$halves} {
    set spans {}
    foreach column {west east} {
      set channel_x0 [expr {$quad_x0($quad) + [dict get $half_offsets $column west] + $half_width}]
      lappend spans [list [expr {$channel_x0 + $macro_row_halo}] [expr {$channel_x0 + $half_channel_width - $macro_row_halo}]]
    }
  } else {
    set spans [list [list [expr {$quad_x0($quad) + $ingress_width + $macro_row_halo}] \
      [expr {$quad_x0($quad) + $ingress_width + $quad_channel_width - $macro_row_halo}]]]
  }
  set region [odb::dbRegion_create $block quad_select_$quad]
  $region setRegionType INCLUSIVE
  foreach span $spans {
    lassign $span x0 x1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($channel_y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($channel_y1 * $dbu)}]
  }
  set select_group($quad) [odb::dbGroup_create $region quad_select_$quad]
}
set members {west 0 east 0}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp -- $quad_select_pattern $name -> quad_index]} continue
  set quad [expr {$quad_index == 0 ? "west" : "east"}]
  $select_group($quad) addInst $inst
  dict incr members $quad
}
if {[dict get $members west] == 0 || [dict get $members east] == 0} {
  error "quad select cells not found: [dict get $members west] west, [dict get $members east] east"
}
puts "quad select cells: [dict get $members west] in the west channel, [dict get $members east] in the east channel"

# Taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# Blockages over row pieces that hold no tap within reach
set reach [expr {round($tap_reach * $dbu)}]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set blocked 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set taps [expr {[dict exists $taps_by_row $y] ? [dict get $taps_by_row $y] : {}}]
  set covered 1
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $reach} {
    set near 0
    foreach tap $taps {
      if {abs($tap - $x) <= $reach} { set near 1; break }
    }
    if {!$near} { set covered 0; break }
  }
  if {!$covered} {
    create_blockage -region [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    incr blocked
  }
}
puts "blocked $blocked row pieces without a tap in reach"

# Pins
# Child links on the south edge, each child's pins together, child 0 at the west end
set die_width $die_x1
set child_step [expr {$die_width / 8.0}]
for {set child 0} {$child < 8} {incr child} {
  set names [list child_flit_valid\[$child\] child_flit_half\[$child\] child_credit\[$child\]]
  for {set bit 0} {$bit < 3} {incr bit} { lappend names child_flit_slot\[[expr {3 * $child + $bit}]\] }
  for {set bit 0} {$bit < 5} {incr bit} { lappend names child_flit_row\[[expr {5 * $child + $bit}]\] }
  for {set bit 0} {$bit < 128} {incr bit} { lappend names child_flit_data\[[expr {128 * $child + $bit}]\] }
  set begin [expr {$child * $child_step + 0.5}]
  set end [expr {($child + 1) * $child_step - 0.5}]
  set_io_pin_constraint -pin_names $names -region bottom:$begin-$end
}

# Pass-through bus
# It crosses the die straight, bit 0 to the south, with both ends of a bit on one M6 track. The grid's stacked vias
# from M5 to M8 stand under every M8 strap and cut the M6 tracks there, so a bit on such a track would have to
# step round some fifty stacks on its way. The middle of the die, where each quad's read data leaves its channel
# over the inner macro column on M6, is left to that crossing. The bits are spread evenly over the free tracks.
set pass_width [llength [get_ports {pass_in[*]}]]
set track_pitch 0.064
set track_offset 0.016
set stack_reach [expr {$stack_max_rows * $stack_cut_pitch / 2 + $stack_track_clearance}]
set strap_rows {}
for {set y [expr {$core_y0 + $m8_offset}]} {$y < $core_y1} {set y [expr {$y + $m8_pitch / 2}]} {
  lappend strap_rows $y
}
set crossing_middle [expr {($lower_y + $ingress_height + $upper_y) / 2}]
set free_tracks {}
for {set y [expr {$track_offset + ceil(($core_y0 - $track_offset) / $track_pitch) * $track_pitch}]} {$y < $core_y1} \
    {set y [expr {$y + $track_pitch}]} {
  set free [expr {abs($y - $crossing_middle) >= $pass_crossing_half}]
  foreach row $strap_rows {
    if {abs($y - $row) < $stack_reach} { set free 0; break }
  }
  if {$free} { lappend free_tracks $y }
}
if {[llength $free_tracks] < $pass_width} {
  error "[llength $free_tracks] free M6 tracks for $pass_width pass-through bits"
}
set pass_tracks {}
for {set bit 0} {$bit < $pass_width} {incr bit} {
  lappend pass_tracks [lindex $free_tracks [expr {int(($bit + 0.5) * [llength $free_tracks] / $pass_width)}]]
}
for {set bit 0} {$bit < $pass_width} {incr bit} {
  set y [lindex $pass_tracks $bit]
  place_pin -pin_name pass_in\[$bit\] -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name pass_out\[$bit\] -layer $pin_layer_horizontal -location [list $die_x1 $y] -force_to_die_boundary
}
puts "pass-through bus: [llength $free_tracks] free M6 tracks, bits from [format %.3f [lindex $pass_tracks 0]] to [format %.3f [lindex $pass_tracks end]] um"

# North edge: AHB-Lite with the fabric clock, core clock and reset, parent port, scan
set north_ports [dict create \
  ahb [get_ports {ahb_* fab_clk fab_rst_n}] \
  clocks [get_ports {core_clk core_rst_n}] \
  parent [get_ports {parent_*}] \
  scan [get_ports {scan_*}]]
foreach {group begin end} $north_stretches {
  set_io_pin_constraint -pin_names [dict get $north_ports $group] \
    -region top:[expr {$begin * $die_width}]-[expr {$end * $die_width}]
}
# A speed grade takes every pin from release 1.1's floorplan (PIN_SOURCE, its DEF), so that its abstract has the
# same pins in the same places. place_pins would place them by this netlist's cells instead.
if {[info exists ::env(PIN_SOURCE)]} {
  set file [open $::env(PIN_SOURCE)]
  regexp {\nPINS \d+ ;(.*?)\nEND PINS} [read $file] -> source_pins
  close $file
  set copied 0
  foreach {-> name layer x0 y0 x1 y1 x y} [regexp -all -inline -- \
      {- (\S+) \+ NET [^\n]*\n\s*\+ PORT\n\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\n\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
      $source_pins] {
    place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -pin_size [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
    incr copied
  }
  set signal_pins [llength [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm} }]]
  if {$copied != $signal_pins} {
    error "$copied of $signal_pins pins found in $::env(PIN_SOURCE)"
  }
  puts "pins: $copied placed as in $::env(PIN_SOURCE)"
} else {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

# Pass-through columns
# The stage that reads pass_in stands in the west column and the stage that drives pass_out in the east one,
# each register in the row of its bit's pins, so the bus crosses the macro field once, between the stages.
# The registers stay fixed through global placement, which would otherwise pull them into clusters.
proc pass_port {inst} {
  foreach bterm [[[$inst findITerm D] getNet] getBTerms] {
    return [list west $bterm]
  }
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list east $bterm]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [repeater [$iterm getInst]]} {
        set next [[repeater_output [$iterm getInst]] getNet]
      }
    }
    set net $next
  }
  error "pass-through register [$inst getName] reaches no port"
}
set rows_by_y {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= round($core_x0 * $dbu) || [$box xMax] >= round($core_x1 * $dbu)} {
    dict set rows_by_y [$box yMin] [$row getOrient]
  }
}
set row_step [expr {round($row_height * $dbu)}]
set row_base [expr {round($core_y0 * $dbu)}]
set edge_space [expr {round($pass_edge_space * $dbu)}]
set members {west 0 east 0}
foreach inst [$block getInsts] {
  if {![string match $pass_prefix* [$inst getName]] || [$inst findITerm D] eq "NULL"} continue
  lassign [pass_port $inst] side bterm
  dict incr members $side
  lassign [centre_of [[lindex [$bterm getBPins] 0] getBBox]] pin_x pin_y
  set y [expr {$row_base + round(($pin_y - $row_base - $row_step / 2.0) / $row_step) * $row_step}]
  set width [[$inst getMaster] getWidth]
  if {$side eq "west"} {
    set x [expr {round($core_x0 * $dbu) + $edge_space}]
  } else {
    set x [expr {round($core_x1 * $dbu) - $edge_space - $width}]
  }
  $inst setOrient [dict get $rows_by_y $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
puts "pass-through stages: [dict get $members west] registers west, [dict get $members east] east"

# Pass-through repeaters
# The middle hop is driven by its inverter, moved beside the west register and sized, and repeated by four
# inverters, in the middle of each quad channel and just outside each output macro, where every bit's row is free
# of macros, so no piece of the bit is longer than about 64 um of M6. An even count of repeaters keeps the bit's
# polarity at the east stage, which the equivalence check of the placed netlist confirms. The cells, their nets and the nets' layer are held from here on, because the repairs
# would otherwise buffer the hop every 30 um on the average wire. The nets are held from placement on, once the
# scan swap has connected the new flops.
proc hop_inverter {inst} {
  set net [[$inst findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [repeater [$iterm getInst]]} {
      set inverter [$iterm getInst]
      set output [[repeater_output $inverter] getNet]
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D" && [string match $::pass_prefix* [[$load getInst] getName]]} {
          return $inverter
        }
      }
    }
  }
  error "pass-through register [$inst getName] drives no inverter into the east stage"
}
set driver_master [$db findMaster $pass_driver_cell]
set repeater_master [$db findMaster $pass_repeater_cell]
set repeater_width [$repeater_master getWidth]
set driver_width [$driver_master getWidth]
# In the middle of each quad channel, and just outside the output macros, where every bit's row is free of macros.
# In the derivative the quad's seam takes the channel's place, so that no piece is longer than in release 1.1.
foreach quad {west east} {
  if {$halves} {
    set channel_middle($quad) [expr {$quad_x0($quad) + 2 * $half_width + $half_channel_width + $quad_seam_width / 2}]
  } else {
    set channel_middle($quad) [expr {$quad_x0($quad) + $ingress_width + $quad_channel_width / 2}]
  }
}
set repeater_places [list \
  [expr {$channel_middle(west) - $repeater_width / 2.0 / $dbu}] \
  [expr {$output_x(west) - $pass_repeater_space - $repeater_width / double($dbu)}] \
  [expr {$output_x(east) + $output_width + $pass_repeater_space}] \
  [expr {$channel_middle(east) - $repeater_width / 2.0 / $dbu}]]
set repeater_count [llength $repeater_places]
set in_row {}
set hop_nets {}
set hop_cells {}
foreach inst [$block getInsts] {
  if {![string match $pass_prefix* [$inst getName]] || [$inst findITerm D] eq "NULL"} continue
  if {[lindex [pass_port $inst] 0] ne "west"} continue
  regexp {\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bit
  lassign [$inst getLocation] register_x y
  set slot [expr {[dict exists $in_row $y] ? [dict get $in_row $y] : 0}]
  dict set in_row $y [expr {$slot + 1}]
  set orientation [$inst getOrient]

  set inverter [hop_inverter $inst]
  $inverter swapMaster $driver_master
  set last_net [[repeater_output $inverter] getNet]
  set x [expr {$register_x + 2 * [[$inst getMaster] getWidth] + $slot * $driver_width}]
  $inverter setOrient $orientation
  $inverter setLocation $x $y
  $inverter setPlacementStatus FIRM
  lappend hop_cells $inverter

  set net_in [odb::dbNet_create $block pass_hop_${bit}_1]
  [repeater_output $inverter] disconnect
  [repeater_output $inverter] connect $net_in
  lappend hop_nets $net_in
  for {set stage 1} {$stage <= $repeater_count} {incr stage} {
    set repeater [odb::dbInst_create $block $repeater_master pass_repeater_${bit}_$stage]
    [repeater_input $repeater] connect $net_in
    if {$stage < $repeater_count} {
      set net_in [odb::dbNet_create $block pass_hop_${bit}_[expr {$stage + 1}]]
    } else {
      set net_in $last_net
    }
    lappend hop_nets $net_in
    [repeater_output $repeater] connect $net_in
    set place_x [expr {round([lindex $repeater_places [expr {$stage - 1}]] * $dbu)}]
    set step [expr {$stage <= $repeater_count / 2 ? $slot * $repeater_width : -$slot * $repeater_width}]
    $repeater setOrient $orientation
    $repeater setLocation [expr {$place_x + $step}] $y
    $repeater setPlacementStatus FIRM
    lappend hop_cells $repeater
  }
}
foreach inst $hop_cells {
  $inst setDoNotTouch 1
}
hold_pass_hop
puts "pass-through hop: [llength $hop_nets] nets held, repeaters at [lmap x $repeater_places { format %.2f $x }] um"


save_stage 2_floorplan
