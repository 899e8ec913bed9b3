# At the top every level of the tree may be full (the kit's fanout limit of 8), so an sram
# whose lead falls short after the climb above is hung on whichever net of the region's tree
# comes nearest its target: the same polarity as the registers, room for one more load, and
# within reach of the sram's clock pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(SRAM_CLOCK_LEAD) lead_target lead_limit
set reach [expr {round(200 * $dbu)}]

proc tree_polarity {net} {
  set inverted 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $inverted
    }
    set inst [$driver getInst]
    if {![string match clkbuf_* [$inst getName]]} {
      return $inverted
    }
    if {[$inst findITerm Y] ne "NULL"} {
      set inverted [expr {!$inverted}]
    }
    set input [$inst findITerm A]
    set net [$input getNet]
  }
}

# candidate nets: driven by the tree's cells, upright, with room
set candidates {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_*_clock_spine_top_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm Y]
  }
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] > 8 || [tree_polarity $net]} {
    continue
  }
  lappend candidates [list [$net getName] [$inst getLocation] [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] arrival_max_rise]]
}

estimate_parasitics -placement
foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set registers [read_clock_pins $sram]
  set lead [sram_lead $registers [list $sram]]
  if {$lead >= $lead_target} {
    continue
  }
  set clock_iterm [[$block findInst [get_full_name $sram]] findITerm $::env(SRAM_CLOCK_PIN)]
  lassign [$clock_iterm getAvgXY] found pin_x pin_y
  set clock_arrival [get_property [get_pins [get_full_name $sram]/$::env(SRAM_CLOCK_PIN)] arrival_max_rise]
  set wanted [expr {$clock_arrival - ($lead_target - $lead)}]
  set best ""
  set best_miss 1e9
  foreach candidate $candidates {
    lassign $candidate name location arrival
    set net [$block findNet $name]
    lassign $location x y
    if {$net eq "NULL" || abs($x - $pin_x) + abs($y - $pin_y) > $reach || [llength [$net getITerms]] > 8} {
      continue
    }
    if {abs($arrival - $wanted) < $best_miss} {
      set best $net
      set best_miss [expr {abs($arrival - $wanted)}]
    }
  }
  if {$best eq ""} {
    puts [format "clock: %s leads by %.3f ns, no net within reach" [get_full_name $sram] $lead]
    continue
  }
  set leaf_net [$clock_iterm getNet]
  $clock_iterm disconnect
  $clock_iterm connect $best
  estimate_parasitics -placement
  set moved [sram_lead $registers [list $sram]]
  if {$moved < $lead || $moved > $lead_limit} {
    $clock_iterm disconnect
    $clock_iterm connect $leaf_net
    estimate_parasitics -placement
    puts [format "clock: %s leads by %.3f ns, %.3f on %s, left on its leaf" [get_full_name $sram] $lead $moved [$best getName]]
    continue
  }
  set leaf [[$leaf_net getFirstOutput] getInst]
  if {[llength [$leaf_net getITerms]] == 1} {
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
  }
  puts [format "clock: %s hung on %s, lead %.3f ns, was %.3f" [get_full_name $sram] [$best getName] $moved $lead]
}
