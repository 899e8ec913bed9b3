set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch [expr {round($::env(PIN_PITCH) * $dbu)}]

# bus tracks in the southern part, from under the stack's halo down: six a row, clear of the
# grid's via stacks on the rails at the row edges
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set stack_bottom [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set stack_bottom [expr {min($stack_bottom, [[$inst getBBox] yMin])}]
  }
}
set rail [expr {($stack_bottom - round($halo_y * $dbu)) / $row_h * $row_h - $row_h}]
set tracks {}
while {$rail > [[$block getCoreArea] yMin]} {
  foreach offset {7 6 5 4 3 2} {
    lappend tracks [expr {$rail + $offset * $pitch}]
  }
  set rail [expr {$rail - $row_h}]
}

# each bus takes the next tracks in field and bit order from a fresh row, its west and east pins
# on the same track
set partner {scan_in scan_out}
set buses {
  bw {valid mask slot beam word data}
  sd {valid cmd tile payload}
  vr {valid mask data}
  ctl {index rst_n}
  scan {en mode rst_n in ret}
}
set half [expr {round(0.5 * $dbu)}]
set placed {}
set next 0
foreach {bus fields} $buses {
  set names {}
  foreach field $fields {
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^west_${bus}_${field}(\\\[(\[0-9\]+)\\\])?\$" [$bterm getName] -> - bit]} {
        lappend bits [list [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]]
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  if {$next + [llength $names] > [llength $tracks]} {
    utl::error FLW 903 "the southern part has no tracks left for bus $bus"
  }
  set first [lindex $tracks $next]
  foreach west $names {
    set y [lindex $tracks $next]
    set east "east_[string map $partner [string range $west 5 end]]"
    place_pin -pin_name $west -layer $::env(PIN_LAYER) -pin_size {1.0 0.2} \
      -location [list [expr {double([$die xMin] + $half) / $dbu}] [expr {double($y) / $dbu}]]
    place_pin -pin_name $east -layer $::env(PIN_LAYER) -pin_size {1.0 0.2} \
      -location [list [expr {double([$die xMax] - $half) / $dbu}] [expr {double($y) / $dbu}]]
    lappend placed $west $east
    incr next
  }
  puts [format "pins: %s %d pins a side from %.2f to %.2f um above the south edge" $bus [llength $names] \
    [expr {double($y - [$die yMin]) / $dbu}] [expr {double($first - [$die yMin]) / $dbu}]]
  set next [expr {($next + 5) / 6 * 6}]
}

# clock in the middle of the south edge
set column [[[[ord::get_db] getTech] findLayer Metal4] getPitch]
set clock_x [expr {([$die xMin] + [$die xMax]) / 2 / $column * $column}]
place_pin -pin_name clk -layer Metal4 -pin_size {0.2 1.0} \
  -location [list [expr {double($clock_x) / $dbu}] [expr {double([$die yMin] + $half) / $dbu}]]
lappend placed clk

foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    utl::error FLW 902 "port [$bterm getName] has no place in the bus plan"
  }
}
