# Scan chains of the layout's netlist, traced from each scan_in to its scan_out, for the shift simulation

source flow/settings.tcl
foreach library $slow_libs {
  read_liberty $library
}
source scripts/read_layout.tcl

set block [ord::get_db_block]
set work_dir $::env(SCAN_DIR)
file mkdir $work_dir
write_verilog $work_dir/are_top.v

# Polarity of a buffer or inverter by its Liberty function, else -1
proc repeater_polarity {inst} {
  set inputs {}
  set outputs {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$mterm getIoType] eq "INPUT"} { lappend inputs [$mterm getName] } else { lappend outputs [$mterm getName] }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} { return -1 }
  set port [get_lib_pins -quiet */[[$inst getMaster] getName]/[lindex $outputs 0]]
  if {$port eq ""} { return -1 }
  set function [string map {( {} ) {} " " {}} [get_property [lindex $port 0] function]]
  if {$function eq [lindex $inputs 0]} { return 0 }
  if {$function eq "![lindex $inputs 0]"} { return 1 }
  return -1
}

# Scan inputs and scan_out ports that a net reaches through buffers and inverters, each with its inversions
proc chain_loads {net} {
  set found {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net parity]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "$::scan_out_port\\\[*" [$bterm getName]]} {
        lappend found [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
        lappend found [list flop $inst $parity]
        continue
      }
      set polarity [repeater_polarity $inst]
      if {$polarity < 0} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet] [expr {$parity ^ $polarity}]
        }
      }
    }
  }
  return $found
}

# A scan flop's chain output is QN, which holds the complement of what SI gave it.
set chain_count [tcl::mathop::+ {*}[dict values $scan_chains]]
set table [open $work_dir/chains.txt w]
set failed 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm $scan_in_port\[$chain\]]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    puts "chain $chain: no $scan_in_port\[$chain\]"
    set failed 1
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set inversions 0
  set seen {}
  set end ""
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      puts "chain $chain: [llength $loads] scan loads after $length flops"
      set failed 1
      break
    }
    lassign [lindex $loads 0] kind object parity
    set inversions [expr {$inversions ^ $parity}]
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $seen [$object getName]]} {
      puts "chain $chain: loops at [$object getName]"
      set failed 1
      break
    }
    dict set seen [$object getName] 1
    incr length
    set output [$object findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      puts "chain $chain: [$object getName] has no QN net"
      set failed 1
      break
    }
    set inversions [expr {$inversions ^ 1}]
    set net [$output getNet]
  }
  if {$end ne "$scan_out_port\[$chain\]"} {
    puts "chain $chain: ends at '$end', not at $scan_out_port\[$chain\]"
    set failed 1
    continue
  }
  puts "chain $chain: $length flops, [expr {$inversions ? {inverting} : {not inverting}}]"
  puts $table "$chain $length $inversions"
}
close $table

if {$failed} {
  error "scan chains could not be traced"
}
