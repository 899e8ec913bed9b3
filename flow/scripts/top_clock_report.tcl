# arrivals per site; a tile's site mean is its pin's arrival plus the tile's own mean latency
# behind the pin, which its routed run gives. With both corners loaded the arrivals are the
# slow corner's, so the fast corner is read in a session of its own.
set corner [expr {"slow" in $::env(CORNERS) ? "slow" : [lindex $::env(CORNERS) 0]}]
set top_pins {}
set flops [get_cells -filter "ref_name !~ RM_IHPSG13_* && ref_name != vsc_tile" [all_registers -clock clk -edge_triggered]]
foreach pin [get_pins -of_objects $flops -filter "is_clock"] {
  set arrival [get_property $pin arrival_max_rise]
  if {abs($arrival) < 1e6} {
    lappend top_pins $arrival
  }
}
set top_mean [expr {[tcl::mathop::+ {*}$top_pins] / [llength $top_pins]}]
set low [tcl::mathfunc::min {*}$top_pins]
set high [tcl::mathfunc::max {*}$top_pins]
set off 0
foreach arrival $top_pins {
  if {abs($arrival - $top_mean) > 0.15} {
    incr off
  }
}
puts [format "clock: %s top region mean %.3f ns, registers %+.3f to %+.3f from it, %d of %d over 0.15" \
  $corner $top_mean [expr {$low - $top_mean}] [expr {$high - $top_mean}] $off [llength $top_pins]]

set means [list $top_mean]
set behind [dict get $::env(TILE_CLOCK_LATENCY) $corner]
foreach tile {0 1 2 3} {
  set arrival [get_property [get_pins u_tile_$tile/clk] arrival_max_rise]
  lappend means [expr {$arrival + $behind}]
  puts [format "clock: %s u_tile_%d pin %.3f ns, site mean %.3f ns" $corner $tile $arrival [lindex $means end]]
}
puts [format "clock: %s site means within %.3f ns, top region insertion at most %.3f ns" $corner \
  [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}] $high]

foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set registers [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects \
    [get_nets -of_objects [get_pins -of_objects $sram -filter "direction == output"]] -filter "direction == input"]] \
    -filter "is_clock"]
  set sum 0.0
  foreach pin $registers {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set lead [expr {$sum / [llength $registers] - [get_property [get_pins [get_full_name $sram]/$::env(SRAM_CLOCK_PIN)] arrival_max_rise]}]
  puts [format "clock: %s %s leads its %d read registers by %.3f ns" $corner [get_full_name $sram] [llength $registers] $lead]
}

puts [format "timing: %s worst setup %.3f ns, worst hold %.3f ns" $corner [sta::worst_slack -max] [sta::worst_slack -min]]
