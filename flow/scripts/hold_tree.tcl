# registers and the tree's cells keep their places through the legalization after the repair,
# so that the tree stays as it was balanced
proc tree_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[$master isSequential]} {
      lappend cells $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

proc legalize_around_tree {} {
  set held [tree_cells]
  foreach inst $held {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "cts: [llength $held] registers and tree cells held in place through legalization"
}
