# Resistance of each via layer, from the kit's RC settings, on the technology's cut layers
# The technology LEF gives the cuts no resistance, so an extraction that takes it from the technology prices every
# via at zero. The kit's RC settings give it per cut in kilohms (set_layer_rc -via LAYER -resistance R); the
# technology takes ohms. A settings file that names no via layer stops the session.
proc set_via_resistance {settings} {
  set tech [ord::get_db_tech]
  set file [open $settings]
  set text [read $file]
  close $file
  set layers 0
  foreach line [split $text \n] {
    if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> name kilohms]} continue
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "via layer $name of $settings is not in the technology"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    incr layers
  }
  if {!$layers} {
    error "$settings gives no via layer a resistance"
  }
  return $layers
}
