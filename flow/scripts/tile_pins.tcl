set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[[ord::get_db] getTech] findLayer $::env(PIN_LAYER)]
set track [$layer getPitch]
set pitch [expr {round($::env(PIN_PITCH) * $dbu)}]
lassign $::env(SRAM_STRAPS) strap_w strap_s strap_p strap_o
set strap_w [expr {round($strap_w * $dbu)}]
set strap_s [expr {round($strap_s * $dbu)}]
set strap_p [expr {round($strap_p * $dbu)}]
set strap_o [expr {round($strap_o * $dbu)}]

# free bands of the pin layer over each sram between the grid's straps, north first; the
# grid's offsets place the centre lines of its straps
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set bands {}
foreach sram [lsort -integer -decreasing -index 0 $srams] {
  lassign $sram bottom top
  set edges [list $bottom]
  for {set strap [expr {$bottom + $strap_o}]} {$strap + $strap_w + $strap_s + $strap_w / 2 <= $top} {incr strap $strap_p} {
    lappend edges [expr {$strap - $strap_w / 2}] [expr {$strap + $strap_w + $strap_s + $strap_w / 2}]
  }
  lappend edges $top
  set sram_bands {}
  foreach {low high} $edges {
    set first [expr {$low + $pitch}]
    set last [expr {($high - $pitch) / $track * $track}]
    if {$last - $first >= 8 * $pitch} {
      set sram_bands [linsert $sram_bands 0 [list $first $last]]
    }
  }
  lappend bands {*}$sram_bands
}

# each bus takes whole bands in order, its west and east pins on the same track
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
set band 0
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
  lassign [lindex $bands $band] first last
  set y $last
  set runs [list [list $y $y]]
  foreach west $names {
    if {$y < $first} {
      incr band
      lassign [lindex $bands $band] first last
      set y $last
      lappend runs [list $y $y]
    }
    set east "east_[string map $partner [string range $west 5 end]]"
    place_pin -pin_name $west -layer $::env(PIN_LAYER) -pin_size {1.0 0.2} \
      -location [list [expr {double([$die xMin] + $half) / $dbu}] [expr {double($y) / $dbu}]]
    place_pin -pin_name $east -layer $::env(PIN_LAYER) -pin_size {1.0 0.2} \
      -location [list [expr {double([$die xMax] - $half) / $dbu}] [expr {double($y) / $dbu}]]
    lappend placed $west $east
    lset runs end 1 $y
    set y [expr {$y - $pitch}]
  }
  foreach run $runs {
    puts [format "pins: %s from %.2f to %.2f um below the north edge" $bus \
      [expr {double([$die yMax] - [lindex $run 0]) / $dbu}] [expr {double([$die yMax] - [lindex $run 1]) / $dbu}]]
  }
  puts "pins: $bus [llength $names] pins a side, [llength $runs] bands"
  incr band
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
