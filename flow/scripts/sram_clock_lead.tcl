# the srams are clocked ahead of their read registers, which gives the read path the lead and
# takes it off the hold delay that every sram input would need; a leaf buffer that serves srams
# alone is hung higher in the tree, one level at a time, until the lead reaches its target
# without passing its limit
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

proc sram_lead {registers srams} {
  set clock_pins [lmap sram $srams {get_pins [get_full_name $sram]/$::env(SRAM_CLOCK_PIN)}]
  expr {[mean_arrival $registers] - [mean_arrival $clock_pins]}
}

proc read_clock_pins {sram} {
  set pins {}
  foreach pin [get_pins -of_objects $sram -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[get_property $cell is_sequential]} {
        lappend pins {*}[get_pins -of_objects $cell -filter "is_clock"]
      }
    }
  }
  lsort -unique $pins
}

lassign $::env(SRAM_CLOCK_LEAD) lead_target lead_limit
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set leaves {}
foreach sram $srams {
  set clock_pin [get_pins [get_full_name $sram]/$::env(SRAM_CLOCK_PIN)]
  set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
  dict lappend leaves [get_full_name $leaf] $sram
}
estimate_parasitics -placement
dict for {leaf_name leaf_srams} $leaves {
  set leaf [get_cells $leaf_name]
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction == output"]] \
    -filter "direction == input"]
  if {[llength $loads] != [llength $leaf_srams]} {
    utl::warn FLW 911 "$leaf_name serves more than srams; its srams keep their place in the tree"
    continue
  }
  set registers {}
  foreach sram $leaf_srams {
    lappend registers {*}[read_clock_pins $sram]
  }
  set input [get_pins -of_objects $leaf -filter "direction == input"]
  set home [get_nets -of_objects $input]
  set lead [sram_lead $registers $leaf_srams]
  set start $lead

  # each net up the tree is tried; the branch stays on the one whose lead comes nearest the
  # target without passing the limit, since a far net can also make it later
  set best $home
  set best_lead $lead
  set net $home
  while {$best_lead < $lead_target} {
    set parent [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
    if {$parent eq "" || [get_property $parent is_sequential]} {
      break
    }
    set upper [get_nets -of_objects [get_pins -of_objects $parent -filter "direction == input"]]
    if {[llength [get_pins -quiet -of_objects $upper -filter "direction == output"]] == 0} {
      break
    }
    set net $upper

    # the kit's fanout limit of 8 holds on clock nets too
    if {[llength [get_pins -quiet -of_objects $upper -filter "direction == input"]] >= 8} {
      continue
    }
    disconnect_pin [get_nets -of_objects $input] $input
    connect_pin $upper $input
    estimate_parasitics -placement
    set lead [sram_lead $registers $leaf_srams]
    if {$lead > $lead_limit} {
      break
    }
    if {$lead > $best_lead} {
      set best $upper
      set best_lead $lead
    }
  }
  disconnect_pin [get_nets -of_objects $input] $input
  connect_pin $best $input
  estimate_parasitics -placement
  set lead [sram_lead $registers $leaf_srams]
  puts [format "clock: %s leads its read registers by %.3f ns, from %.3f" $leaf_name $lead $start]
}
