# sign-off reads the slow corner with 1.12 times the extracted capacitance and the fast one with
# 0.88 times; the estimates before routing take the same spread per corner
foreach {corner scale} $::env(RC_CORNER_SCALE) {
  set rc_file [open [file join $::env(PLATFORM_DIR) setRC.tcl]]
  foreach line [split [read $rc_file] "\n"] {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line] || ![regexp -- {-capacitance\s+(\S+)} $line -> cap]} {
      continue
    }
    regsub -- {-capacitance\s+\S+} $line "-capacitance [expr {$cap * $scale}] -corner $corner" scaled
    eval $scaled
  }
  close $rc_file
}
