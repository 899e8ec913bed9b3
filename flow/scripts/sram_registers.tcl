# the registers at each sram's pins keep to a strip along its pin edge, so that read data
# goes straight into a register at the pins
proc pin_registers {sram} {
  set registers {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set registers {}
  set area 0.0
  foreach register [lsort -unique [pin_registers $inst]] {
    if {[$register getRegion] eq "NULL"} {
      lappend registers $register
      set area [expr {$area + double([[$register getMaster] getWidth]) * [[$register getMaster] getHeight]}]
    }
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
  foreach register $registers {
    $region addInst $register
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
  puts [format "macros: %d registers and %d tie cells of %s in a strip %.2f um deep" [llength $registers] $ties \
    [$inst getName] [expr {double($depth) / $dbu}]]
}
