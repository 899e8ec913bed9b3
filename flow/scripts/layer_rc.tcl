# wire resistance (kohm/um) and capacitance (pF/um) of each layer as sign-off's extraction gives
# them, fitted on the routed tile (runs/rc_correlation.rst); sign-off scales capacitance alone,
# by 1.12 at the slow corner and 0.88 at the fast one, so the typical corner takes it unscaled
set layer_rc {
  slow {Metal2 {4.35E-04 2.053E-04} Metal3 {4.40E-04 2.325E-04} Metal4 {4.39E-04 2.398E-04}
        Metal5 {4.40E-04 1.706E-04} signal {1.203E-03 2.008E-04} clock {1.683E-03 1.620E-04}}
  typ  {Metal2 {4.35E-04 1.833E-04} Metal3 {4.40E-04 2.076E-04} Metal4 {4.39E-04 2.141E-04}
        Metal5 {4.40E-04 1.523E-04} signal {1.203E-03 1.793E-04} clock {1.683E-03 1.446E-04}}
  fast {Metal2 {4.35E-04 1.613E-04} Metal3 {4.40E-04 1.827E-04} Metal4 {4.39E-04 1.884E-04}
        Metal5 {4.40E-04 1.340E-04} signal {1.203E-03 1.578E-04} clock {1.683E-03 1.273E-04}}
}

# only the corners that this session loads
foreach corner $::env(CORNERS) {
  if {![dict exists $layer_rc $corner]} {
    utl::error FLW 920 "no wire parasitics for corner $corner"
  }
  set_layer_rc -corner $corner -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  dict for {name values} [dict get $layer_rc $corner] {
    lassign $values resistance capacitance
    switch $name {
      signal {set_wire_rc -corner $corner -signal -resistance $resistance -capacitance $capacitance}
      clock {set_wire_rc -corner $corner -clock -resistance $resistance -capacitance $capacitance}
      default {set_layer_rc -corner $corner -layer $name -resistance $resistance -capacitance $capacitance}
    }
  }
}

# cuts as sign-off sets them (kohm), at every corner
foreach {via resistance} {Via1 20.0E-03 Via2 20.0E-03 Via3 20.0E-03 Via4 20.0E-03 TopVia1 4.0E-03 TopVia2 2.2E-03} {
  set_layer_rc -via $via -resistance $resistance
}
