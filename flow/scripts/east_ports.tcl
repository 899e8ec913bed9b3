set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set column_east [expr {[$core xMin] + round($::env(PLAN_COLUMN) * $dbu)}]

# east pins are reached along Metal5 over the srams, so their cells belong at the logic
# column's east side, on the pin's track, not at the end of a channel
proc port_point {bterm} {
  set block [ord::get_db_block]
  set box [$bterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMax] < [[$block getDieArea] xMax]} {
    return [list [$box xMin] $y]
  }
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  list [expr {[$core xMin] + round($::env(PLAN_COLUMN) * $dbu)}] $y
}

set moved {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getBBox] xMax] < [$die xMax] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match $::env(PORT_BUFFER_PATTERN) [[$inst getMaster] getName]]} {
      continue
    }
    lassign [port_point $bterm] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth]}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    lappend moved $inst
  }
}
puts "ports: [llength $moved] buffers of east pins moved to the logic column"
