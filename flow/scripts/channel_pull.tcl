# gates whose loads all lie in one channel, such as the buffer trees of scan enable and of the
# select lines, stand with those loads in the channel's spare rows, so that one wire rather
# than a wire for each leaf crosses the corridor
set block [ord::get_db_block]
set channels {}
set levels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend levels [list [$box yMin] [$box yMax] [$inst getOrient] [$box xMin] [$box xMax]]
  }
}
foreach upper $levels {
  lassign $upper bottom - orient x_min x_max
  if {$orient ne "R0"} {
    continue
  }
  foreach lower $levels {
    lassign $lower - top lower_orient
    if {$lower_orient eq "MX" && $top < $bottom && $bottom - $top < round(2 * [tcl::mathfunc::max {*}$::env(PLAN_CHANNEL)] * [$block getDbUnitsPerMicron])} {
      lappend channels [list $top $bottom $x_min $x_max]
    }
  }
}

proc channel_of {inst channels} {
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set index 0} {$index < [llength $channels]} {incr index} {
    lassign [lindex $channels $index] low high
    if {$y > $low && $y < $high} {
      return $index
    }
  }
  return -1
}

set moved 0
for {set pass 0} {$pass < 6} {incr pass} {
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst getRegion] ne "NULL" || [$inst isFixed]} {
      continue
    }
    if {[channel_of $inst $channels] >= 0} {
      continue
    }
    set home -1
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[llength [[$iterm getNet] getBTerms]]} {
        set home -2
        break
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] eq $inst} {
          continue
        }
        set channel [channel_of [$load getInst] $channels]
        if {$channel < 0 || ($home >= 0 && $channel != $home)} {
          set home -2
          break
        }
        set home $channel
        lassign [$load getAvgXY] - x y
        set box [[$load getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        incr loads
      }
    }
    if {$home < 0 || $loads == 0} {
      continue
    }
    lassign [lindex $channels $home] low high x_min x_max
    set x [expr {min(max($sum_x / $loads, $x_min), $x_max - [$master getWidth])}]
    $inst setLocation $x [expr {($low + $high) / 2}]
    incr count
  }
  incr moved $count
  if {$count == 0} {
    break
  }
}
puts "place: $moved gates moved into the channel of all their loads"
