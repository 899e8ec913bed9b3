# a net from the southern part whose loads stand in several channels climbs the corridor once:
# a buffer in each channel takes that channel's loads and passes the net on to the next
# channel up, so that a shared net such as the write data or scan enable costs one wire in
# each stretch of the corridor rather than one for every branch
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster $::env(CHANNEL_BUFFER)]
set dbu [$block getDbUnitsPerMicron]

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
  foreach lower $levels {
    lassign $lower - top lower_orient
    if {$orient eq "R0" && $lower_orient eq "MX" && $top < $bottom && $bottom - $top < round(2 * [tcl::mathfunc::max {*}$::env(PLAN_CHANNEL)] * $dbu)} {
      lappend channels [list $top $bottom $x_min $x_max]
    }
  }
}
set channels [lsort -integer -index 0 $channels]
set stack_bottom [lindex [lsort -integer -index 0 $levels] 0 0]

proc point_channel {y channels} {
  for {set index 0} {$index < [llength $channels]} {incr index} {
    lassign [lindex $channels $index] low high
    if {$y > $low && $y < $high} {
      return $index
    }
  }
  return -1
}

proc iterm_y {iterm} {
  set box [[$iterm getInst] getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

set split 0
set added 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [$net isSpecial]} {
    continue
  }
  set driver NULL
  set groups [dict create]
  set skip 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    if {[$inst isDoNotTouch]} {
      set skip 1
      break
    }
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set y [expr {[$inst getOrient] eq "R0" ? [$box yMin] - 1 : [$box yMax] + 1}]
    } else {
      set y [iterm_y $iterm]
    }
    dict lappend groups [point_channel $y $channels] $iterm
  }
  if {$skip || $driver eq "NULL" || [iterm_y $driver] > $stack_bottom} {
    continue
  }
  set climb [lsort -integer [lsearch -all -inline -not [dict keys $groups] -1]]
  if {[llength $climb] == 0 || ([llength $climb] == 1 && [llength [dict get $groups [lindex $climb 0]]] == 1)} {
    continue
  }

  # one buffer a channel, from the lowest up, each feeding the next
  set feed $net
  foreach index $climb {
    lassign [lindex $channels $index] low high x_min x_max
    set loads [dict get $groups $index]
    set sum 0
    foreach load $loads {
      set box [[$load getInst] getBBox]
      incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set x [expr {min(max($sum / [llength $loads], $x_min), $x_max - [$buffer getWidth])}]
    set name "channel_feed_${added}"
    set inst [odb::dbInst_create $block $buffer $name]
    $inst setLocation $x [expr {($low + $high) / 2}]
    $inst setPlacementStatus PLACED
    set out [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm A] connect $feed
    [$inst findITerm X] connect $out
    foreach load $loads {
      set inst_load [$load getInst]
      set mterm [$load getMTerm]
      $load disconnect
      [$inst_load findITerm [$mterm getName]] connect $out
    }
    set feed $out
    incr added
  }
  incr split
}
puts "place: $split nets split into one feed a channel, $added buffers"
