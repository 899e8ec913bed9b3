source [file join [file dirname [info script]] netlist_area.tcl]

set tiles {}
set sram_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  if {[string match u_tile_* [$inst getName]]} {
    lappend tiles $master
    continue
  }
  set sram_area [expr {$sram_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *u_park_data* [$inst getName]]} {
    set park_data $master
  } elseif {[string match *u_park_addr* [$inst getName]]} {
    set park_addr $master
  }
}
set tile [lindex $tiles 0]
set tile_w [expr {double([$tile getWidth]) / $dbu}]
set tile_h [expr {double([$tile getHeight]) / $dbu}]

# top region: full height, as wide as its logic needs at the utilization target, and no
# narrower than the turned park_data sram, its channel, park_addr and the stations
lassign $::env(PLAN_MARGIN) margin_x margin_y
set core_h [expr {$::env(PLAN_CLOCK_STRIP) + $tile_h}]
set by_area [expr {($placed / $::env(PLAN_UTILIZATION) + $sram_area) / $core_h}]
set by_macros [expr {double([$park_data getHeight] + [$park_addr getWidth]) / $dbu \
  + $::env(PLAN_PARK_CHANNEL) + $::env(PLAN_STATIONS)}]
set region_w [expr {max($by_area, $by_macros)}]
set region_w [expr {double(int(ceil($region_w * $dbu / $site_w)) * $site_w) / $dbu}]
set utilization [expr {$placed / ($region_w * $core_h - $sram_area)}]

# tiles in a row east of it, each after a plain channel; a wider one east of the last holds
# the ties of its open east inputs
set core_w [expr {$region_w + [llength $tiles] * ($::env(PLAN_TILE_CHANNEL) + $tile_w) + $::env(PLAN_END_CHANNEL)}]

puts [format "outline: %d tiles of %.2f x %.2f um, srams %.0f um2" [llength $tiles] $tile_w $tile_h $sram_area]
puts [format "outline: region %.2f um wide (%.2f by area, %.2f by macros), utilization %.3f" \
  $region_w $by_area $by_macros $utilization]

# the die is taller than its core by a keep-out along the north edge, so that its outline
# meets the aspect goal, since the tiles' fixed outline and the region's area give 3.69
set die_w [expr {$core_w + 2 * $margin_x}]
set die_h [expr {$core_h + 2 * $margin_y + $::env(PLAN_NORTH_KEEPOUT)}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
