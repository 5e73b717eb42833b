# Stand-alone constraints of one mode at one corner, with the port budgets as plain numbers

source scripts/handoff_session.tcl
read_sdc constraints/$mode.sdc

set raw_sdc $out_dir/logs/are_top_${mode}_${corner}_written.sdc
file mkdir [file dirname $raw_sdc]
write_sdc -digits 4 $raw_sdc

# Commands of the written file, continued lines joined
set file [open $raw_sdc]
set commands {}
set current ""
foreach line [split [read $file] \n] {
  if {$current eq "" && ([string match "#*" $line] || [string trim $line] eq "")} continue
  if {[string index $line end] eq "\\"} {
    append current [string trim [string range $line 0 end-1]] " "
    continue
  }
  lappend commands [string cat $current [string trim $line]]
  set current ""
}
close $file

# Port budgets
# A delay against a reference pin counts from the clock's arrival at that register, late where the port
# launches (input maximum, output minimum) and early where it captures, as the timer takes it. Counted from the
# clock edge at the port instead, an input delay grows by that arrival and an output delay shrinks by it.
set reference {^(set_(input|output)_delay) (\S+) (-clock \[get_clocks \{[^\}]+\}\].*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$}
set arrivals {}
set groups {}
set order {}
set resolved 0
foreach command $commands {
  if {[string match "set_timing_derate *" $command]} continue
  if {[regexp -- {-reference_pin} $command]} {
    if {![regexp $reference $command -> name direction delay options pin ports]} {
      error "cannot resolve the reference pin of: $command"
    }
    if {![dict exists $arrivals $pin]} {
      set clock_pin [get_pins $pin]
      regexp {\{([^\}]+)\}} $options -> clock
      dict set arrivals $pin [list $clock [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise]]
    }
    lassign [dict get $arrivals $pin] clock early late
    set sides [regexp -all -inline -- {-(?:min|max)\M} $options]
    if {![llength $sides]} { set sides {-min -max} }
    set options [regsub -all { +} [string trim [regsub -all -- {-(?:min|max)\M} $options ""]] " "]
    set parts {}
    foreach side $sides {
      set offset [expr {($direction eq "input") == ($side eq "-max") ? $late : $early}]
      set value [expr {$direction eq "input" ? $delay + $offset : $delay - $offset}]
      lappend parts [format "%s %.2f %s %s%s" $name $value $options $side $ports]
      incr resolved
    }
  } else {
    set parts [list $command]
  }
  foreach command $parts {
    if {[regexp {^(.*) \[get_ports \{([^\}]+)\}\]$} $command -> head port]} {
      if {![dict exists $groups $head]} { lappend order [list ports $head] }
      dict lappend groups $head $port
    } else {
      lappend order [list plain $command]
    }
  }
}

# Commands of one port list share a line, wrapped inside the list's braces
set sdc $out_dir/are_top_${mode}_${corner}.sdc
set file [open $sdc w]
puts $file "# are_top $mode mode at $corner, from the routed block"
puts $file "# Port delays count from the clock edge at the port. Each is the budget plus the clock arrival at the register"
puts $file "# that sign-off counts it from, late for a launch and early for a capture:"
dict for {pin times} $arrivals {
  puts $file [format "#   %s at %s, %.1f ps early and %.1f ps late" [lindex $times 0] $pin {*}[lrange $times 1 2]]
}
puts $file "# Derates are in derate.tcl: source it after this file with flow_corner set to $corner."
puts $file ""
foreach entry $order {
  lassign $entry kind text
  if {$kind eq "plain"} {
    puts $file $text
    continue
  }
  set lines {}
  set line ""
  set limit [expr {max(40, 110 - [string length $text])}]
  foreach port [lsort -dictionary [dict get $groups $text]] {
    if {$line ne "" && [string length $line] + [string length $port] > $limit} {
      lappend lines $line
      set line ""
      set limit 106
    }
    append line [expr {$line eq "" ? "" : " "}] $port
  }
  lappend lines $line
  puts $file "$text \[get_ports {[join $lines "\n  "]}\]"
}
close $file
puts "handoff: $sdc, [llength $commands] written commands, $resolved port delays resolved"
