# each slot's neighbor select is the logic that its own read registers alone feed, up to the
# selected bytes, which synthesis keeps as nets of their own; it keeps to a band in the middle
# of the slot's channel, so that only the selected bytes leave the channel
proc forward_cone {sources} {
  set cone [dict create]
  set front $sources
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [string match $::env(PLAN_SELECT_END) [$net getName]]} {
          continue
        }
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if {![$load isInputSignal] || [[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} {
            continue
          }
          if {![dict exists $cone $cell]} {
            dict set cone $cell 1
            lappend next $cell
          }
        }
      }
    }
    set front $next
  }
  dict keys $cone
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]

# read registers by slot, from the read data of the slot's two srams
set slots {}
foreach inst [$block getInsts] {
  if {[regexp {u_beam_s([0-9])_(even|odd)} [$inst getName] -> slot parity] && [[$inst getMaster] isBlock]} {
    dict lappend slots $slot $inst
  }
}
set owner [dict create]
dict for {slot srams} $slots {
  set registers {}
  foreach sram $srams {
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] isSequential]} {
          lappend registers [$other getInst]
        }
      }
    }
  }
  foreach cell [forward_cone [lsort -unique $registers]] {
    if {[dict exists $owner $cell] && [dict get $owner $cell] != $slot} {
      dict set owner $cell shared
    } else {
      dict set owner $cell $slot
    }
  }
}

# a band between the two pin strips, as deep as its cells need at the strip fill
dict for {slot srams} $slots {
  set cells {}
  set area 0.0
  dict for {cell cell_slot} $owner {
    if {$cell_slot eq $slot && [$cell getRegion] eq "NULL"} {
      lappend cells $cell
      set area [expr {$area + double([[$cell getMaster] getWidth]) * [[$cell getMaster] getHeight]}]
    }
  }
  set top 0
  set bottom 0
  foreach sram $srams {
    set strip [lindex [[$block findRegion "[$sram getName]_pins"] getBoundaries] 0]
    if {[$sram getOrient] eq "R0"} {
      set top [$strip yMin]
      set x_min [$strip xMin]
      set x_max [$strip xMax]
    } else {
      set bottom [$strip yMax]
    }
  }
  set depth [expr {int(ceil($area / ($x_max - $x_min) / $::env(PLAN_STRIP_FILL) / $row_h)) * $row_h}]
  set middle [expr {($top + $bottom) / 2 / $row_h * $row_h}]
  set low [expr {max($bottom, $middle - $depth / 2)}]
  set region [odb::dbRegion_create $block "channel_${slot}_select"]
  odb::dbBox_create $region $x_min $low $x_max [expr {min($top, $low + $depth)}]
  foreach cell $cells {
    $region addInst $cell
  }
  puts [format "macros: %d select cells of slot %s in a band %.2f um deep" [llength $cells] $slot \
    [expr {double($depth) / $dbu}]]
}
