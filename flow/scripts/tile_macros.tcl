set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set gap [expr {round($::env(PLAN_GAP) * $dbu)}]
set corridor [expr {round([lindex $::env(PLAN_CORRIDOR) 0] * $dbu)}]

# one pair per frame slot from the north edge down, between the corridors: the odd sram on
# top with its pins down, the even one below it mirrored so that the pins face
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![regexp {u_beam_s([0-9])_(even|odd)} [$inst getName] -> slot parity]} {
    utl::error FLW 901 "[$inst getName] is no beam store sram"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set pair_top [$core yMax]
  for {set upper 0} {$upper < $slot} {incr upper} {
    set pair_top [expr {$pair_top - 2 * $height - round([lindex $::env(PLAN_CHANNEL) $upper] * $dbu) - $gap}]
  }
  set channel [expr {round([lindex $::env(PLAN_CHANNEL) $slot] * $dbu)}]
  if {$parity eq "odd"} {
    set y [expr {$pair_top - $height}]
    $inst setOrient R0
  } else {
    set y [expr {$pair_top - 2 * $height - $channel}]
    $inst setOrient MX
  }
  set x [expr {[$core xMin] + $corridor}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "macros: %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

source [file join [file dirname [info script]] sram_registers.tcl]
source [file join [file dirname [info script]] channel_select.tcl]
source [file join [file dirname [info script]] channel_spare.tcl]
