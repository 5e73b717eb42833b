# Spare cells of the base by kind: placed, available and used, their area, and their reach from the registers

source flow/settings.tcl

if {![info exists spare_kit]} {
  puts "CHECK spares_placed none 1 FAIL"
  puts "no spare kit in the settings: FLOW_GRADE must name a grade whose base has spare cells"
  exit 1
}
if {![info exists ::env(SPARE_REPORT)]} {
  error "check_spares.tcl: SPARE_REPORT is not set"
}

# A layout that cannot be read gets a failing line of its own, so that no run passes on an empty session.
if {[catch {source scripts/read_layout.tcl; ord::get_db_block} block] || $block eq "NULL"} {
  puts "CHECK spares_placed none 1 FAIL"
  puts "no layout read: $block"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

# Kit
set kinds {}
set kit {}
foreach {kind master count} $spare_kit {
  lappend kinds $kind
  dict set kit $kind [list $master $count]
  foreach field {placed available used untied area} {
    dict set tally $kind $field 0
  }
  dict set spots $kind {}
}
set tie_masters [list $spare_tie_low_cell $spare_tie_high_cell]

proc add {kind field amount} {
  global tally
  dict set tally $kind $field [expr {[dict get $tally $kind $field] + $amount}]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc tie_driven {net} {
  global tied_nets
  set name [$net getName]
  if {![dict exists $tied_nets $name]} {
    set driven 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $::tie_masters} {
        set driven 1
      }
    }
    dict set tied_nets $name $driven
  }
  dict get $tied_nets $name
}

# Survey
# Taps, fill and decap cells have no signal pin and stay out of the standard cells, as in the SLVT share.
set tied_nets {}
set masters {}
set cells 0
set cell_area 0.0
set registers {}
set clusters {}
set tie_count 0
set tie_area 0.0
set untied_names {}
set foreign 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set master_name [$master getName]
  if {![dict exists $masters $master_name]} {
    set has_signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} { set has_signal 1 }
    }
    dict set masters $master_name [list $has_signal [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
  }
  lassign [dict get $masters $master_name] has_signal area
  if {!$has_signal} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]

  # Clock gates are left out: the tree stage clones them after the spares are placed, and their enable logic
  # stands among the registers that they serve.
  if {[$master isSequential]} {
    if {![string match ICG* $master_name]} {
      lappend registers [list {*}[centre $inst] $name]
    }
    continue
  }
  if {[regexp {^spare_(\d+)_tie_(?:low|high)$} $name -> cluster]} {
    dict set clusters $cluster 1
    incr tie_count
    set tie_area [expr {$tie_area + $area}]
    continue
  }
  if {![regexp {^spare_\d+_(.+)_\d+$} $name -> kind]} continue
  if {![dict exists $kit $kind]} {
    incr foreign
    continue
  }

  # A spare whose output drives anything is used. An unused one must have every input on a tie cell's net, and
  # no spare may leave an input on no net.
  set driving 0
  set open_input 0
  set logic_input 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set driving 1 }
    } elseif {$net eq "NULL"} {
      set open_input 1
    } elseif {![tie_driven $net]} {
      set logic_input 1
    }
  }
  add $kind placed 1
  add $kind area $area
  if {$open_input || (!$driving && $logic_input)} {
    add $kind untied 1
    lappend untied_names $name
  } elseif {$driving} {
    add $kind used 1
  } else {
    add $kind available 1
    dict lappend spots $kind [centre $inst]
  }
}

# Reach
# Spares are binned on a grid of the reach, and each register searches rings of bins outward until no bin left
# can hold a nearer spare than the best found.
proc farthest_register {registers spots size} {
  set bins {}
  set low_i inf
  set high_i -inf
  set low_j inf
  set high_j -inf
  foreach spot $spots {
    lassign $spot x y
    set i [expr {int(floor($x / $size))}]
    set j [expr {int(floor($y / $size))}]
    dict lappend bins $i,$j $spot
    set low_i [expr {min($low_i, $i)}]
    set high_i [expr {max($high_i, $i)}]
    set low_j [expr {min($low_j, $j)}]
    set high_j [expr {max($high_j, $j)}]
  }
  set worst {-1 {}}
  foreach register $registers {
    lassign $register x y name
    set i [expr {int(floor($x / $size))}]
    set j [expr {int(floor($y / $size))}]
    set last_ring [expr {max(abs($i - $low_i), abs($i - $high_i), abs($j - $low_j), abs($j - $high_j))}]
    set best inf
    for {set ring 0} {$ring <= $last_ring} {incr ring} {
      for {set di -$ring} {$di <= $ring} {incr di} {
        set step [expr {abs($di) == $ring ? 1 : 2 * $ring}]
        for {set dj -$ring} {$dj <= $ring} {incr dj $step} {
          set key [expr {$i + $di}],[expr {$j + $dj}]
          if {![dict exists $bins $key]} continue
          foreach spot [dict get $bins $key] {
            lassign $spot sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance < $best} { set best $distance }
          }
        }
      }
      if {$best <= $ring * $size} break
    }
    if {$best > [lindex $worst 0]} {
      set worst [list $best $name]
    }
  }
  return $worst
}

foreach kind $kinds {
  if {![llength $registers] || ![llength [dict get $spots $kind]]} {
    dict set tally $kind reach {none {}}
  } else {
    dict set tally $kind reach [farthest_register $registers [dict get $spots $kind] $spare_reach]
  }
}

# Report
set spares 0
set spare_area 0.0
foreach kind $kinds {
  incr spares [dict get $tally $kind placed]
  set spare_area [expr {$spare_area + [dict get $tally $kind area]}]
}
set lines {}
lappend lines "Spare cells of [file tail $::env(CHECK_LAYOUT)], in [dict size $clusters] clusters, against the kit and a reach of\
  [format %.1f $spare_reach] um from every register ([llength $registers] flip-flops)."
lappend lines ""
set rule "======  ====================  =====  ======  =========  ====  ======  ========  ========  [string repeat = 40]"
lappend lines $rule
lappend lines [format "%-6s  %-20s  %5s  %6s  %9s  %4s  %6s  %8s  %8s  %s" \
  kind master kit placed available used untied "area um2" "reach um" "farthest register"]
lappend lines $rule
foreach kind $kinds {
  lassign [dict get $kit $kind] master count
  lassign [dict get $tally $kind reach] reach farthest
  if {$reach eq "none"} {
    set reach_text none
    set farthest -
  } else {
    set reach_text [format %.2f $reach]
    set farthest [string map {\\ {}} $farthest]
  }
  lappend lines [format "%-6s  %-20s  %5d  %6d  %9d  %4d  %6d  %8.2f  %8s  %s" $kind $master \
    [expr {$count * [dict size $clusters]}] [dict get $tally $kind placed] [dict get $tally $kind available] \
    [dict get $tally $kind used] [dict get $tally $kind untied] [dict get $tally $kind area] $reach_text $farthest]
}
lappend lines [format "%-6s  %-20s  %5s  %6d  %9s  %4s  %6s  %8.2f" ties "tie low and high" - $tie_count - - - $tie_area]
lappend lines $rule
lappend lines ""
set total_area [expr {$spare_area + $tie_area}]
lappend lines [format "Spare cells %.2f um2 and tie cells %.2f um2, together %.2f um2." $spare_area $tie_area $total_area]
if {$cells} {
  lappend lines [format "Share of the placed standard cells: %.2f%% of their area (%.2f um2) and %.2f%% of their count (%d)." \
    [expr {100.0 * $total_area / $cell_area}] $cell_area [expr {100.0 * ($spares + $tie_count) / $cells}] $cells]
}
if {$foreign} {
  lappend lines "Cells named as spares of kinds outside the kit, left out: $foreign"
}
if {[llength $untied_names]} {
  lappend lines "Spares without their tie: [join [lrange $untied_names 0 9] {, }][expr {[llength $untied_names] > 10 ? ", ..." : ""}]"
}

set report [open $::env(SPARE_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# Verdicts
set failed 0
proc verdict {name value limit ok} {
  puts "CHECK $name $value $limit [expr {$ok ? "PASS" : "FAIL"}]"
  if {!$ok} { set ::failed 1 }
}
verdict spares_placed $spares 1 [expr {$spares > 0}]
verdict standard_cells $cells 1 [expr {$cells > 0}]
verdict registers [llength $registers] 1 [expr {[llength $registers] > 0}]
set untied [llength $untied_names]
verdict spares_untied $untied 0 [expr {$untied == 0}]
foreach kind $kinds {
  set available [dict get $tally $kind available]
  verdict spares_available_$kind $available 1 [expr {$available > 0}]
  set reach [lindex [dict get $tally $kind reach] 0]
  if {$reach eq "none"} {
    verdict spare_reach_um_$kind none [format %.1f $spare_reach] 0
  } else {
    verdict spare_reach_um_$kind [format %.2f $reach] [format %.1f $spare_reach] [expr {$reach <= $spare_reach}]
  }
}
if {$failed} { exit 1 }
