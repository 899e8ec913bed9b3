set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# spread a group of ports evenly over a stretch of one edge, on the layer's tracks
proc place_group {pattern edge layer low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set track [[[[ord::get_db] getTech] findLayer $layer] getPitch]
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  set names [lsort -dictionary $names]
  set step [expr {max(1, ($high - $low) / [llength $names] / $track) * $track}]
  set position [expr {($low + $step / 2) / $track * $track}]
  set half [expr {round(0.5 * $dbu)}]
  foreach name $names {
    switch $edge {
      north {set location [list $position [expr {[$die yMax] - $half}]]}
      south {set location [list $position [expr {[$die yMin] + $half}]]}
      west {set location [list [expr {[$die xMin] + $half}] $position]}
    }
    set size [expr {$edge eq "west" ? {1.0 0.2} : {0.2 1.0}}]
    place_pin -pin_name $name -layer $layer -pin_size $size \
      -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
    set position [expr {$position + $step}]
  }
  puts [format "pins: %-8s %3d on the %s edge, %.2f to %.2f um" $pattern [llength $names] $edge \
    [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
  return $names
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach role {u_tile_0 u_park_data u_park_addr u_tilt_fwd u_tilt_rev} {
    if {[string match *${role}* [$inst getName]]} {
      set box($role) [$inst getBBox]
    }
  }
}
set park_channel [expr {round($::env(PLAN_PARK_CHANNEL) * $dbu)}]

# volume store on the north edge west of park_data's pin channel
set placed [place_group vs_* north Metal4 [$core xMin] [expr {[$box(u_park_data) xMin] - $park_channel / 2}]]

# beam words between park_addr and the tilt tables, motor samples in the tables' channel
lappend placed {*}[place_group beam_* west Metal3 [$box(u_tilt_rev) yMax] [$box(u_park_addr) yMin]]
lappend placed {*}[place_group motor_* west Metal3 [$box(u_tilt_fwd) yMax] [$box(u_tilt_rev) yMin]]

# south edge from the west corner: clocks and reset, scan, then the bus interface
set x [$core xMin]
set step [expr {round(20.16 * $dbu)}]
lappend placed {*}[place_group clk south Metal4 $x [incr x $step]]
lappend placed {*}[place_group hclk south Metal4 $x [incr x $step]]
lappend placed {*}[place_group rst_n south Metal4 $x [incr x $step]]
lappend placed {*}[place_group scan_* south Metal4 $x [incr x [expr {3 * $step}]]]
lappend placed {*}[place_group ahb_* south Metal4 $x [incr x [expr {12 * $step}]]]

foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    utl::error FLW 903 "port [$bterm getName] has no place on the edges"
  }
}
