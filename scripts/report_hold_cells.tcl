# Hold cells of a layout by class: the repair's delay chains counted by what they feed and where they start

source flow/common.tcl
source scripts/read_layout.tcl

set block [ord::get_db_block]

proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  regexp {^(BUF|HB|INV)} [$master getName]
}

proc hold_cell {inst} {
  string match hold* [$inst getName]
}

# Input of a single-input repeater and its output
proc repeater_pins {inst} {
  set input NULL
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} { set output $iterm } elseif {[$iterm isInputSignal]} { set input $iterm }
  }
  list $input $output
}

# Start of a chain: the first driver back through repeaters, a port or a cell's output pin
proc chain_start {net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    if {[llength [$net getBTerms]]} { return port }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return undriven }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [expr {[[$inst getMaster] isSequential] ? "register" : "logic"}]
    }
    set net [[lindex [repeater_pins $inst] 0] getNet]
  }
  error "chain too long at [$net getName]"
}

# Ends of a chain: the pins of non-repeaters reached forward through repeaters
proc chain_ends {net} {
  set ends {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]]} { lappend ends port }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend pending [[lindex [repeater_pins $inst] 1] getNet]
      } elseif {[[$inst getMaster] isBlock]} {
        lappend ends macro
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend ends scan
      } elseif {[[$inst getMaster] isSequential]} {
        lappend ends register
      } else {
        lappend ends logic
      }
    }
  }
  lsort -unique $ends
}

# Class of each hold cell, by the first hold cell of its chain
set counts {}
set total 0
foreach inst [$block getInsts] {
  if {![hold_cell $inst]} continue
  incr total
  lassign [repeater_pins $inst] input output
  set start [chain_start [$input getNet]]
  set ends [chain_ends [$output getNet]]
  if {$start eq "port"} {
    set class "port input"
  } elseif {"scan" in $ends && [llength $ends] == 1} {
    set class "scan shift"
  } elseif {"macro" in $ends} {
    set class "macro input"
  } elseif {"port" in $ends} {
    set class "port output"
  } elseif {"scan" in $ends} {
    set class "scan and functional"
  } else {
    set class "functional"
  }
  dict incr counts $class
}

puts [format "%-22s %6s" class cells]
foreach class [lsort [dict keys $counts]] {
  puts [format "%-22s %6d" $class [dict get $counts $class]]
}
puts [format "%-22s %6d" total $total]
puts [format "cells in the layout: %d" [llength [$block getInsts]]]
