# Cells that the SLVT share counts: standard cells with a signal or clock pin. Taps, fill and decap cells have no
# function and are left out of both sides of the share, and so are the macros.
# Returns the SLVT count and the count of such cells.
proc slvt_cell_counts {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set has_signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} { set has_signal 1; break }
    }
    if {!$has_signal} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  list $slvt $cells
}
