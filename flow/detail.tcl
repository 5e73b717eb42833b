# Detailed placement with design and setup repair

source [file join [file dirname [info script]] common.tcl]

# A base with spare cells starts from the stage that placed them.
open_stage [expr {[info exists spare_kit] ? "5_spares" : "5_place"}]
# The repairs here price wires by the extraction rules. On the average wire of setRC.tcl, setup repair put some
# 5,900 inverters back on the long nets that the step below frees.
use_extraction_rules

# Repeater trees of global placement
# Global placement buffers at a rough placement, and no later step takes back what the final places do not need,
# such as long read-data runs of inverter pairs 16 um apart with 30 ps slews. Each tree of repair buffers and
# inverter pairs goes here, but for one inverter at the driver where sinks see the driver inverted.
proc repair_repeater {inst} {
  expr {[regexp {^(rebuffer|load_slew)} [$inst getName]] && [repeater $inst] && ![$inst isDoNotTouch]
        && [$inst getPlacementStatus] eq "PLACED"}
}
# The kit's clock inverters (CKINVDC) invert too, and a tree that counted one as a buffer lost its polarity.
proc inverter {inst} {
  string match *INV* [[$inst getMaster] getName]
}
set drivers [lmap inst [[ord::get_db_block] getInsts] { if {[repair_repeater $inst]} continue; set inst }]
set removed 0
foreach inst $drivers {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} continue
    set root [$output getNet]
    if {$root eq "NULL" || [$root getSigType] ne "SIGNAL" || [$root isDoNotTouch]} continue

    # Tree below the driver, each sink with its polarity
    set repeaters {}
    set sinks {}
    set inverted_sinks 0
    set whole 1
    set stack [list [list $root 0]]
    while {[llength $stack]} {
      lassign [lindex $stack end] net inverted
      set stack [lrange $stack 0 end-1]
      if {$net ne $root && ([llength [$net getBTerms]] || [$net isDoNotTouch])} {
        set whole 0
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        if {[repair_repeater $sink]} {
          lappend repeaters $sink
          if {[inverter $sink]} {
            lappend stack [list [[repeater_output $sink] getNet] [expr {!$inverted}]]
          } else {
            lappend stack [list [[repeater_output $sink] getNet] $inverted]
          }
        } elseif {$net ne $root} {
          lappend sinks $iterm $inverted
          incr inverted_sinks $inverted
        }
      }
    }
    if {![llength $repeaters] || !$whole} continue

    set inverter_net NULL
    if {$inverted_sinks} {
      foreach repeater $repeaters {
        if {[inverter $repeater]} {
          set inverter $repeater
          break
        }
      }
      set repeaters [lsearch -all -inline -not -exact $repeaters $inverter]
      set inverter_net [[repeater_output $inverter] getNet]
      set input [repeater_input $inverter]
      $input disconnect
      $input connect $root
      lassign [$output getAvgXY] found x y
      $inverter setLocation $x $y
    }
    foreach {iterm inverted} $sinks {
      $iterm disconnect
      $iterm connect [expr {$inverted ? $inverter_net : $root}]
    }
    set nets {}
    foreach repeater $repeaters {
      set net [[repeater_output $repeater] getNet]
      if {$net ne $inverter_net} {
        lappend nets $net
      }
      foreach iterm [$repeater getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
      }
      odb::dbInst_destroy $repeater
      incr removed
    }
    foreach net [lsort -unique $nets] {
      odb::dbNet_destroy $net
    }
  }
}
puts "detail: $removed repeaters of global placement removed"

# Drivers of macro inputs
# A macro input takes 5 fF at the end of a wire of up to 50 um across the channel or over the macro. The x1
# inverter that synthesis puts behind each register there leaves the pin over the slew limit, and the repair
# would add a buffer at every pin, so the inverters and buffers that drive macro inputs start at a strong size.
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    if {![repeater $cell] || [$cell isDoNotTouch]} continue
    regexp {^(INV|BUF)[^_]*(_ASAP7_75t_\w+)$} [[$cell getMaster] getName] -> kind flavour
    if {![info exists kind]} continue
    set master [[ord::get_db] findMaster [dict get $macro_driver_cells $kind]$flavour]
    if {$master ne "NULL" && $master ne [$cell getMaster]} {
      $cell swapMaster $master
      incr resized
    }
    unset kind
  }
}
puts "detail: $resized drivers of macro inputs resized"

estimate_parasitics -placement

repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement

estimate_parasitics -placement
if {[llength $repair_setup_kept_cells]} {
  set_dont_use $repair_setup_kept_cells
}
repair_setup $repair_setup_margin $repair_setup_scope
if {[llength $repair_setup_kept_cells]} {
  unset_dont_use $repair_setup_kept_cells
  set_dont_use $dont_use_cells
}

# Setup repair leaves some new nets over the slew limit.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement

# Checks
global_connect
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $flow_dir/reports/detail_$net.rpt
}
check_macros
check_placement -verbose -report_file_name $flow_dir/reports/detail_placement.rpt
check_constraints $flow_dir/reports/detail_check_setup.txt

save_stage 6_detail
