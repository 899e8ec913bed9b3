# the registers at each sram's pins keep to a strip along its pin edge, so that read data
# goes straight into a register at the pins; a register that serves several srams, such as
# the shared write data, joins the strip of the lowest of them, the nearest to the southern
# part, and its net climbs to the others
proc pin_registers {sram} {
  set registers {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set lowest $sram
    foreach other [$net getITerms] {
      set block_inst [$other getInst]
      if {[[$block_inst getMaster] isBlock] && [[$block_inst getBBox] yMin] < [[$lowest getBBox] yMin]} {
        set lowest $block_inst
      }
    }
    if {$lowest ne $sram} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[$other isOutputSignal] != [$iterm isOutputSignal] && [[$inst getMaster] isSequential]} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

# logic whose every load lies in the strip, such as the choice between the read and the write
# address, joins it, up to a few levels back, so that only the shared inputs cross the corridors
proc strip_fanin {members levels} {
  set inside [dict create]
  foreach inst $members {
    dict set inside $inst 1
  }
  set added {}
  set front $members
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach driver [$net getITerms] {
          set cell [$driver getInst]
          set master [$cell getMaster]
          if {![$driver isOutputSignal] || [$master isSequential] || [$master isBlock] || [dict exists $inside $cell]
              || [$cell getRegion] ne "NULL"} {
            continue
          }
          set owned 1
          foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
              continue
            }
            foreach load [[$output getNet] getITerms] {
              if {[$load isInputSignal] && ![dict exists $inside [$load getInst]]} {
                set owned 0
              }
            }
          }
          if {$owned} {
            dict set inside $cell 1
            lappend added $cell
            lappend next $cell
          }
        }
      }
    }
    set front $next
  }
  return $added
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set registers {}
  foreach register [lsort -unique [pin_registers $inst]] {
    if {[$register getRegion] eq "NULL"} {
      lappend registers $register
    }
  }
  set logic [strip_fanin [concat $registers [list $inst]] $::env(PLAN_STRIP_LEVELS)]
  set area 0.0
  foreach cell [concat $registers $logic] {
    set area [expr {$area + double([[$cell getMaster] getWidth]) * [[$cell getMaster] getHeight]}]
  }

  # the strip is as deep as the registers need at the fill target, past the halo's rows; the
  # placer keeps other cells out of it
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient in {R0 MX}} {
    set edge [$box dx]
    set halo [expr {round($halo_y * $dbu)}]
    set step [$site getHeight]
  } else {
    set edge [$box dy]
    set halo [expr {round($halo_x * $dbu)}]
    set step [$site getWidth]
  }
  set depth [expr {$halo + int(ceil($area / $edge / $::env(PLAN_STRIP_FILL) / $step)) * $step}]
  switch $orient {
    R0 {set strip [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]}
    MX {set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]}
    R90 {set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]}
    default {set strip [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]}
  }
  set region [odb::dbRegion_create $block "[$inst getName]_pins"]
  odb::dbBox_create $region {*}$strip
  foreach cell [concat $registers $logic] {
    $region addInst $cell
  }

  # tie cells of the sram's constant pins join the strip too
  set ties 0
  set tie_masters [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      set tie [$other getInst]
      if {[[$tie getMaster] getName] in $tie_masters && [$tie getRegion] eq "NULL"} {
        $region addInst $tie
        incr ties
      }
    }
  }
  puts [format "macros: %d registers, %d logic and %d tie cells of %s in a strip %.2f um deep" [llength $registers] \
    [llength $logic] $ties [$inst getName] [expr {double($depth) / $dbu}]]
}
