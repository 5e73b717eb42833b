# Long-life grade derates by corner

if {[info exists ::env(SIGNOFF_ROLE)]} {
  set derate_corner $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
  set derate_corner $::env(SIGNOFF_CORNER)
} elseif {[info exists ::flow_corner]} {
  set derate_corner $::flow_corner
} else {
  error "derate.tcl: no corner given (SIGNOFF_ROLE, SIGNOFF_CORNER or flow_corner)"
}

switch -glob -nocase -- $derate_corner {
  slow - SS* - WC* {
    set data_late [expr {1.05 * 1.07}]
    set clock_late [expr {1.05 * 1.05}]
    set net_late 1.05
    set cell_early 0.95
    set macro_late [expr {1.10 * 1.07}]
    set macro_early 0.90
  }
  fast - typical - FF* - BC* - TT* - TC* {
    set data_late 1.05
    set clock_late 1.05
    set net_late 1.05
    set cell_early 0.95
    set macro_late 1.10
    set macro_early 0.90
  }
  default {
    error "derate.tcl: unknown corner $derate_corner"
  }
}

# Standard cells and nets
set_timing_derate -late -data -cell_delay $data_late
set_timing_derate -late -clock -cell_delay $clock_late
set_timing_derate -late -net_delay $net_late
set_timing_derate -early -cell_delay $cell_early
set_timing_derate -early -net_delay $cell_early

# Macros have a typical view only, so they carry the wider margin at every corner.
set macro_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -late -cell_delay $macro_late $macro_cells
set_timing_derate -early -cell_delay $macro_early $macro_cells
