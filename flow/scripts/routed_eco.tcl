# sign-off extracts with these cut resistances (ohms) and scales only capacitance per corner,
# where the technology LEF gives a tenth of them and the extraction has no corner
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set ::eco_capacitance_scale {slow 1.12 fast 0.88}

proc scale_spef {source target scale} {
  set input [open $source r]
  set output [open $target w]
  fconfigure $input -translation binary
  fconfigure $output -translation binary
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $output "*C_UNIT [expr {$value * $scale}] $unit"
      break
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
}

proc extract_corners {} {
  set raw $::env(OBJECTS_DIR)/5_2_route_eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $raw
  dict for {corner scale} $::eco_capacitance_scale {
    set spef $::env(RESULTS_DIR)/5_2_route_$corner.spef
    scale_spef $raw $spef $scale
    read_spef -corner $corner $spef
  }
  file delete $raw
  list [worst_slack -max] [total_negative_slack -max] [sta::endpoint_violation_count max] \
    [worst_slack -min] [total_negative_slack -min] [sta::endpoint_violation_count min]
}

proc report_round {round slack} {
  puts [format "eco: round %d setup %.3f/%.3f/%d hold %.3f/%.3f/%d" $round {*}$slack]
}

proc shortfall {slack} {
  lassign $slack setup_wns - - hold_wns
  expr {min($setup_wns, 0.0) + min($hold_wns, 0.0)}
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

# pins and the master and place of their cells, per signal net
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] {*}[cell_state $inst]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
dict for {layer ohms} $cut_resistance {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

set design_args {}
if {[env_var_exists_and_non_empty ROUTED_DESIGN_ARGS]} {
  set design_args $::env(ROUTED_DESIGN_ARGS)
}
set rounds 3
if {[env_var_exists_and_non_empty ROUTED_ECO_ROUNDS]} {
  set rounds $::env(ROUTED_ECO_ROUNDS)
}

# detailed route arguments as the flow builds them
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set route_args $::env(DETAILED_ROUTE_ARGS)
} else {
  set route_args ""
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set route_args [concat $route_args -verbose 1 -drc_report_iter_step 5]
}
set route_args [concat -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log $route_args]

if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# the layout tool's own settings for the repair, where the flow names a file of them
if {[env_var_exists_and_non_empty ROUTED_ECO_SETTINGS]} {
  source $::env(ROUTED_ECO_SETTINGS)
}

# rounds end once both checks meet or a round gains under a picosecond
set slack [extract_corners]
report_round 0 $slack

for {set round 1} {$round <= $rounds} {incr round} {
  if {[shortfall $slack] >= 0.0} {
    break
  }

  set placement {}
  foreach inst [$block getInsts] {
    dict set placement [$inst getName] [cell_state $inst]
  }
  set pins_before [net_pins $block]

  # the repairs move cells to make room, so cells under dont_touch are locked first
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_route -start_incremental
  repair_design {*}$design_args
  repair_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN)

  # legalize the new and changed cells alone
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placement $name]
        && [dict get $placement $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst [concat $held $locked] {
    $inst setPlacementStatus PLACED
  }

  # reroute the nets whose pins changed or moved
  set rerouted 0
  dict for {name terms} [net_pins $block] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "eco: rerouting $rerouted nets"
  global_route -end_incremental
  detailed_route {*}$route_args
  if {[repair_antennas]} {
    detailed_route {*}$route_args
  }

  set last [shortfall $slack]
  set slack [extract_corners]
  report_round $round $slack
  if {[shortfall $slack] <= $last + 0.001} {
    break
  }
}
