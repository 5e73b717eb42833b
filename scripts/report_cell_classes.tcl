# Placed standard cells of a layout by class, and the repair and hold cells by the unit that drives them, with
# their area and their power at the workload
#
# A repair cell is one that the placer's and the repairs' buffering put in (names rebuffer* and load_slew*). It is
# counted for the first driver upstream of it that is not a repair cell: a cell of a unit, a port, a hold cell, a
# port buffer or a clock cell. A hold cell is counted for the first driver upstream that is neither a repair nor a
# hold cell, and by its class as in report_hold_cells.tcl. Power is read from the sign-off run's table of
# instance power (CELL_POWER, a TSV with the columns instance and total_w); every placed cell must be in it.
#
# Environment: CHECK_LAYOUT (database or DEF), CELL_POWER (TSV), CELL_REPORT (output, reStructuredText),
# CELL_LIMIT (most placed standard cells; the CHECK line fails above it).

source flow/common.tcl
source scripts/read_layout.tcl

set block [ord::get_db_block]
foreach variable {CELL_POWER CELL_REPORT CELL_LIMIT} {
  if {![info exists ::env($variable)]} {
    error "report_cell_classes.tcl: $variable is not set"
  }
}

# Power by instance, in W. CELL_POWER=none counts cells and area alone, for layouts that sign-off has not read.
set power_file $::env(CELL_POWER)
set power {}
if {$power_file ne "none"} {
  if {![file exists $power_file]} {
    error "report_cell_classes.tcl: no instance power table at $power_file"
  }
  set file [open $power_file]
  set header [split [gets $file] \t]
  set name_column [lsearch -exact $header instance]
  set total_column [lsearch -exact $header total_w]
  if {$name_column < 0 || $total_column < 0} {
    error "report_cell_classes.tcl: $power_file has no instance or total_w column"
  }
  set line_number 1
  while {[gets $file line] >= 0} {
    incr line_number
    set fields [split $line \t]
    set value [lindex $fields $total_column]
    if {![string is double -strict $value]} {
      error "report_cell_classes.tcl: $power_file line $line_number has no number in total_w"
    }
    dict set power [lindex $fields $name_column] $value
  }
  close $file
}

proc cell_kind {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} { return tap }
  if {[string match FILLER* $master] || [string match DECAP* $master]} { return fill }
  if {[string match hold* $name]} { return hold }
  if {[regexp {^(rebuffer|load_slew)} $name]} { return repair }
  if {[regexp {^(core_clk|fab_clk)_} $name]} { return clock_buffer }
  if {[string match pass_repeater_* $name]} { return pass_repeater }
  if {[string match ICG* $master]} { return clock_gate }
  if {[regexp {^buf[0-9]} $name]} { return port_buffer }
  if {[[$inst getMaster] isSequential]} { return register }
  return logic
}

# Unit of a cell by its instance name
proc unit_of {inst} {
  set name [string map {\\ {}} [$inst getName]]
  foreach {pattern unit} {
    {^u_passthru\.} "pass-through registers"
    {^g_child\[\d\]\.u_ingress\.} "ingress units"
    {^g_child\[\d\]\.u_sram_in\.} "input SRAM wrappers"
    {^u_combiner\.g_lane\[\d\]\.} "FP32 lanes"
    {^u_combiner\.g_quad\[\d\]\.u_quad_select\.} "quad selects"
    {^u_combiner\.} "combiner"
    {^u_tracker\.} "tracker"
    {^u_egress\.} "egress"
    {^u_sram_out_\d\.} "output SRAM wrappers"
    {^u_regs\.} "registers and AHB"
    {^u_cdc_} "crossings"
    {^u_(core|fab)_reset_sync\.} "reset synchronizers"
  } {
    if {[regexp $pattern $name]} { return $unit }
  }
  return "other cells outside the units"
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

# Source of a net: the first driver upstream through cells of the kinds given
proc source_of {net through} {
  for {set depth 0} {$depth < 400} {incr depth} {
    if {[llength [$net getBTerms]] && [$net getFirstOutput] eq "NULL"} { return ports }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return undriven }
    set inst [$driver getInst]
    set kind [cell_kind $inst]
    if {$kind ni $through} {
      switch -- $kind {
        hold { return "hold cells" }
        repair { return "repair cells" }
        clock_buffer - clock_gate { return "clock cells" }
        port_buffer { return "port buffers" }
        pass_repeater { return "pass-through repeaters" }
        default {
          if {[[$inst getMaster] isBlock]} { return [unit_of $inst] }
          return [unit_of $inst]
        }
      }
    }
    set input [input_pin $inst]
    if {$input eq "NULL"} { return undriven }
    set net [$input getNet]
  }
  error "report_cell_classes.tcl: no source within 400 cells of [$net getName]"
}

# Class of a hold cell as report_hold_cells.tcl counts them, by its chain's start and ends
proc is_delay_chain {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  regexp {^(BUF|HB|INV)} [$master getName]
}
proc chain_start {net} {
  for {set depth 0} {$depth < 400} {incr depth} {
    if {[llength [$net getBTerms]]} { return port }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return undriven }
    set inst [$driver getInst]
    if {![is_delay_chain $inst]} { return cell }
    set net [[input_pin $inst] getNet]
  }
  error "report_cell_classes.tcl: chain too long at [$net getName]"
}
proc chain_ends {net} {
  set ends {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    if {[llength [$net getBTerms]]} { lappend ends port }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_delay_chain $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { lappend pending [$out getNet] }
        }
      } elseif {[[$inst getMaster] isBlock]} {
        lappend ends macro
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend ends scan
      } else {
        lappend ends logic
      }
    }
  }
  lsort -unique $ends
}
proc hold_class {inst} {
  set input [input_pin $inst]
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  set start [chain_start [$input getNet]]
  set ends [chain_ends [$output getNet]]
  if {$start eq "port"} { return "port inputs" }
  if {"scan" in $ends && [llength $ends] == 1} { return "scan shift" }
  if {"macro" in $ends} { return "macro inputs" }
  if {"port" in $ends} { return "port outputs" }
  if {"scan" in $ends} { return "scan and functional" }
  return functional
}

# Count
set dbu [$block getDbUnitsPerMicron]
set stats {}
proc add {table key area watts} {
  upvar $table stats
  foreach {field value} [list cells 1 area $area power $watts] {
    dict set stats $key $field [expr {[dict exists $stats $key $field] ? [dict get $stats $key $field] + $value : $value}]
  }
}
set missing 0
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set kind [cell_kind $inst]
  if {$kind eq "fill"} continue
  if {$kind ne "tap"} { incr placed }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$inst getName]
  # The power table writes names without the escapes of the database
  set name [string map {\\ {}} $name]
  if {$power_file eq "none"} {
    set watts 0.0
  } elseif {[dict exists $power $name]} {
    set watts [dict get $power $name]
  } else {
    if {$missing < 5} { puts "not in the power table: $name" }
    incr missing
    set watts 0.0
  }
  add stats [list class $kind] $area $watts
  if {$kind eq "repair"} {
    set sub [expr {[string match load_slew* $name] ? "load-slew buffers" :
      [string match INV* [$master getName]] ? "inverters" : [string match BUF* [$master getName]] ? "buffers" : "others"}]
    add stats [list repair_kind $sub] $area $watts
    add stats [list repair_unit [source_of [[input_pin $inst] getNet] {repair}]] $area $watts
  } elseif {$kind eq "hold"} {
    add stats [list hold_unit [source_of [[input_pin $inst] getNet] {repair hold}]] $area $watts
    add stats [list hold_class [hold_class $inst]] $area $watts
  }
}
if {$missing} {
  error "report_cell_classes.tcl: $missing placed cells are not in the power table $power_file"
}

# Report
set class_names {
  repair "repair cells" hold "hold cells" register registers clock_gate "clock gates"
  clock_buffer "clock tree buffers" port_buffer "port buffers" pass_repeater "pass-through repeaters"
  logic "other logic" tap "tap cells"
}
set report [open $::env(CELL_REPORT) w]
if {$power_file eq "none"} {
  puts $report "Placed standard cells of [file tail $::env(CHECK_LAYOUT)]; power was not read, and its column is 0."
} else {
  puts $report "Placed standard cells of [file tail $::env(CHECK_LAYOUT)], with power from [file tail $power_file]."
}
puts $report "Written by scripts/report_cell_classes.tcl."
puts $report ""
proc table {report title rows} {
  puts $report $title
  puts $report ""
  set rule "[string repeat = 40]  ======  =========  ========"
  puts $report $rule
  puts $report [format "%-40s  %6s  %9s  %8s" $title cells "area um2" "power mW"]
  puts $report $rule
  foreach row $rows {
    lassign $row label cells area watts
    puts $report [format "%-40s  %6d  %9.1f  %8.2f" $label $cells $area [expr {$watts * 1e3}]]
  }
  puts $report $rule
  puts $report ""
}
proc rows {stats group {names {}}} {
  set rows {}
  dict for {key fields} $stats {
    lassign $key kind label
    if {$kind ne $group} continue
    if {[dict exists $names $label]} { set label [dict get $names $label] }
    lappend rows [list $label [dict get $fields cells] [dict get $fields area] [dict get $fields power]]
  }
  lsort -integer -decreasing -index 1 $rows
}
set class_rows [rows $stats class $class_names]
set sum {0 0.0 0.0}
foreach row $class_rows {
  lassign $row label cells area watts
  if {$label eq "tap cells"} continue
  lassign $sum c a w
  set sum [list [expr {$c + $cells}] [expr {$a + $area}] [expr {$w + $watts}]]
}
table $report Class [concat $class_rows [list [list "placed cells, taps aside" {*}$sum]]]
table $report "Repair cells by kind" [rows $stats repair_kind]
table $report "Repair cells by source" [rows $stats repair_unit]
table $report "Hold cells by source" [rows $stats hold_unit]
table $report "Hold cells by class" [rows $stats hold_class]
puts $report "Placed standard cells, tap and fill cells aside: $placed (limit $::env(CELL_LIMIT))"
close $report

set file [open $::env(CELL_REPORT)]
puts [read $file]
close $file
puts "CHECK placed_cells $placed $::env(CELL_LIMIT) [expr {$placed <= $::env(CELL_LIMIT) ? "PASS" : "FAIL"}]"
if {$placed > $::env(CELL_LIMIT)} {
  exit 1
}
