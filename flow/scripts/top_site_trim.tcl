# The top region's mean arrival follows the depth of the tree that the tree builder grows
# below the tap, which it may delay for hold: 0.79 to 1.45 ns on layouts that differ only in
# their pins. The spine gives the tiles their arrival before the tree is known, so the region
# is brought to the tiles' site means here. An early region gets buffers in the spine ahead
# of its last two stages, which feed the tap and the clock gates; a late one skips spine
# stages there.
set block [ord::get_db_block]
set top_stages [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_spine_top_*]]
set ::site_behind [dict get $::env(TILE_CLOCK_LATENCY) slow]

proc bypass {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc site_offset {} {
  set flops [get_cells -filter "ref_name !~ RM_IHPSG13_* && ref_name != vsc_tile" [all_registers -clock clk -edge_triggered]]
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects $flops -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  set tiles 0.0
  foreach tile {0 1 2 3} {
    set tiles [expr {$tiles + [get_property [get_pins u_tile_$tile/clk] arrival_max_rise] + $::site_behind}]
  }
  expr {$sum / $count - $tiles / 4}
}

estimate_parasitics -placement
set start [site_offset]
set offset $start

# a late region: the stage ahead of the gates' feed takes its input from further back
set skipped 0
while {$offset > 0 && $top_stages - 2 - $skipped > 1} {
  set stage [$block findInst clock_spine_top_[expr {$top_stages - 1}]]
  set skip [$block findInst clock_spine_top_[expr {$top_stages - 2 - $skipped}]]
  set input [$stage findITerm A]
  set earlier [[$skip findITerm A] getNet]
  set current [$input getNet]
  $input disconnect
  $input connect $earlier
  estimate_parasitics -placement
  set trial [site_offset]
  if {abs($trial) >= abs($offset)} {
    $input disconnect
    $input connect $current
    estimate_parasitics -placement
    break
  }
  set offset $trial
  incr skipped
  set output [[$skip findITerm X] getNet]
  odb::dbInst_destroy $skip
  odb::dbNet_destroy $output
}

# an early region: buffers beside the stage ahead of the gates' feed
set feed [[[$block findInst clock_spine_top_[expr {$top_stages - 1}]] findITerm A] getNet]
set driver [[$feed getFirstOutput] getInst]
lassign [$driver getLocation] x y
set dbu [$block getDbUnitsPerMicron]
set added 0
while {$offset < 0 && $added < 24} {
  insert_buffer -net [get_nets [$feed getName]] -buffer_cell $::env(CLOCK_SPINE_BUFFER) \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_site_delay_$added -net_name clock_site_delay_$added
  set buffer [[$feed getFirstOutput] getInst]
  estimate_parasitics -placement
  set trial [site_offset]
  if {abs($trial) >= abs($offset)} {
    bypass $buffer
    estimate_parasitics -placement
    break
  }
  set offset $trial
  incr added
}
puts [format "clock: top region %+.3f ns from the tiles' site means, was %+.3f; %d spine stages skipped, %d buffers added" \
  $offset $start $skipped $added]
