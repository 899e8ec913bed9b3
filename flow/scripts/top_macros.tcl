set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc place_fixed {inst orient x y} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "macros: %s %s at %.3f %.3f" [$inst getName] $orient \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach role {u_tile_ u_park_data u_park_addr u_tilt_fwd u_tilt_rev} {
    if {[string match *${role}* [$inst getName]]} {
      lappend found($role) $inst
    }
  }
}

# tiles in a row along the north edge, west to east by their names, each behind a plain channel
set by_name {}
foreach inst $found(u_tile_) {
  dict set by_name [$inst getName] $inst
}
set tiles [lmap name [lsort -dictionary [dict keys $by_name]] {dict get $by_name $name}]
set tile [[lindex $tiles 0] getMaster]
set channel [expr {round($::env(PLAN_TILE_CHANNEL) * $dbu)}]
set pitch [expr {[$tile getWidth] + $channel}]
set region_east [expr {[$core xMax] - [llength $tiles] * $pitch - round($::env(PLAN_END_CHANNEL) * $dbu)}]
set tile_y [expr {[$core yMax] - [$tile getHeight]}]
set x [expr {$region_east + $channel}]
foreach inst $tiles {
  place_fixed $inst R0 $x $tile_y
  create_blockage -region [list [expr {double($x - $channel) / $dbu}] [expr {double($tile_y) / $dbu}] \
    [expr {double($x) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
  incr x $pitch
}

# the clock strip under the tiles stays empty through placement and opens to the tree's
# buffers only; legalization spills other cells into a soft blockage
create_blockage -region [list [expr {double($region_east) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double($x - $channel) / $dbu}] [expr {double($tile_y) / $dbu}]]

# park_data turned and mirrored at the east side of the region under the north edge, pins
# facing west, with the stations beside it; park_addr west of its pin channel, below the
# averager, pins facing north
set park_data [lindex $found(u_park_data) 0]
set long [[$park_data getMaster] getWidth]
set short [[$park_data getMaster] getHeight]
set park_x [expr {$region_east - round($::env(PLAN_STATIONS) * $dbu) - $short}]
place_fixed $park_data MXR90 $park_x [expr {[$core yMax] - $long}]
set park_addr [lindex $found(u_park_addr) 0]
set width [[$park_addr getMaster] getWidth]
set height [[$park_addr getMaster] getHeight]
set addr_y [expr {[$core yMax] - round($::env(PLAN_AVERAGER) * $dbu) - $height}]
place_fixed $park_addr MX [expr {$park_x - round($::env(PLAN_PARK_CHANNEL) * $dbu) - $width}] $addr_y

# tilt tables on the west edge below the beam pins, facing across their own channel
set rev_y [expr {$addr_y - round($::env(PLAN_BEAM_BAND) * $dbu) - $height}]
place_fixed [lindex $found(u_tilt_rev) 0] R0 [$core xMin] $rev_y
place_fixed [lindex $found(u_tilt_fwd) 0] MX [$core xMin] \
  [expr {$rev_y - round($::env(PLAN_TILT_CHANNEL) * $dbu) - $height}]

source [file join [file dirname [info script]] sram_registers.tcl]
source [file join [file dirname [info script]] top_tile_nets.tcl]
