# the tiles' abstract carries no antenna values for the wiring inside them, so the router
# cannot see a gate that a long top wire charges: a diode stands beside every tile input that
# a top cell drives, and beside every top gate that a tile drives
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
set count 0

proc top_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "vsc_tile"} {
    continue
  }
  foreach pin [$tile getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set guarded {}
    if {[$pin isInputSignal] && [top_driven $net]} {
      lappend guarded $pin
    } elseif {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend guarded $load
        }
      }
    }
    # a diode changes no logic, so a net kept from the repairs takes one too
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach load $guarded {
      lassign [$load getAvgXY] found x y
      set cell [odb::dbInst_create $block $diode antenna_guard_$count]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      incr count
    }
    $net setDoNotTouch $kept
  }
}
global_connect
detailed_placement
check_placement
puts "antennas: $count diodes beside the tiles' pins and the gates they drive"
