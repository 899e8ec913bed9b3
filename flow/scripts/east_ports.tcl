set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# east pins are reached along Metal5 over the srams. An output's cell belongs at the logic
# column's east side, on the pin's track, not at the end of a channel. An input's cell stands
# at the east end of the nearest channel instead, so that the long wire is driven and the
# gate at the pin meets only a short one (antenna rule).
proc port_point {bterm} {
  set block [ord::get_db_block]
  set box [$bterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMax] < [[$block getDieArea] xMax]} {
    return [list [$box xMin] $y]
  }
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  if {[$bterm getIoType] ne "INPUT"} {
    return [list [expr {[$core xMin] + round($::env(PLAN_COLUMN) * $dbu)}] $y]
  }
  set best {}
  foreach channel [sram_channels] {
    lassign $channel low high
    set inside [expr {min(max($y, $low), $high)}]
    if {$best eq "" || abs($inside - $y) < abs([lindex $best 1] - $y)} {
      set best [list [expr {[$core xMax] - round($::env(PLAN_CORRIDOR) * $dbu)}] $inside]
    }
  }
  return $best
}

# spans between the facing srams of each pair
proc sram_channels {} {
  set edges {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      if {[$inst getOrient] eq "R0"} {
        lappend edges [list [[$inst getBBox] yMin] top]
      } else {
        lappend edges [list [[$inst getBBox] yMax] bottom]
      }
    }
  }
  set channels {}
  set low {}
  foreach edge [lsort -integer -index 0 $edges] {
    lassign $edge y side
    if {$side eq "bottom"} {
      set low $y
    } elseif {$low ne ""} {
      lappend channels [list $low $y]
      set low {}
    }
  }
  return $channels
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
puts "ports: [llength $moved] buffers of east pins moved to the logic column or the channel ends"
