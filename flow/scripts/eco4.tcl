source $::env(SCRIPTS_DIR)/load.tcl
load_design eco4_start.odb eco4_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set leaf_limit $::env(ECO_LEAF_FANOUT)

proc um {value} {
  global dbu
  format %.2f [expr {double($value) / $dbu}]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc sinks {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

# released state: every cell, fill included, and the pins of every signal net
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {} {
  global block
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend terms "PIN/[$bterm getName]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set pins_before [net_pins]
puts "eco4: [dict size $before] cells and [dict size $pins_before] signal nets in the top of release 1.5"

# nets of release 1.5 with wires above ECO4_LAYERS: bounded to those layers they would lose
# them, so none may change
set upper {}
set stream [open $::env(ECO4_UPPER_NETS)]
while {[gets $stream line] >= 0} {
  if {![string match "#*" $line] && $line ne ""} {
    dict set upper $line 1
  }
}
close $stream
puts "eco4: [dict size $upper] nets of release 1.5 have wires above $::env(ECO4_LAYERS)"

# connection list
set rows {}
set stream [open $::env(ECO4_CONNECTIONS)]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || $line eq "" || [string match "cell,*" $line]} {
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] != 4} {
    utl::error FLW 960 "eco4: cannot read the connection line '$line'"
  }
  lappend rows $fields
}
close $stream
puts "eco4: [llength $rows] connections"

# the released nets of the list, each checked against its driver in release 1.5
set new_nets {}
foreach row $rows {
  lassign $row cell pin name driver
  if {[string match @* $name]} {
    continue
  }
  set net [$block findNet $name]
  if {$driver eq ""} {
    if {$net ne "NULL"} {
      utl::error FLW 971 "eco4: the new net $name is a net of release 1.5"
    }
    dict set new_nets $name 1
    continue
  }
  if {$net eq "NULL"} {
    utl::error FLW 961 "eco4: no net $name in the top of release 1.5"
  }
  if {[driver_of $net] ne $driver} {
    utl::error FLW 962 "eco4: $name is driven by '[driver_of $net]', not by $driver as listed"
  }
}

# a spare that release 1.5 leaves unused must be tied as left, with its outputs open; one that
# ECO 2 or ECO 3 put to use is checked like a released cell, by the drivers above
proc in_use {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}
set spares {}
foreach row $rows {
  lassign $row cell pin
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    utl::error FLW 963 "eco4: no cell $cell"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 964 "eco4: $cell has no pin $pin"
  }
  if {![string match spare_* $cell]} {
    continue
  }
  if {![dict exists $spares $cell]} {
    dict set spares $cell [in_use $inst]
  }
  set net [$iterm getNet]
  if {[$iterm isOutputSignal]} {
    if {$net ne "NULL"} {
      utl::error FLW 965 "eco4: the output $cell/$pin is not open"
    }
  } elseif {![dict get $spares $cell] && ($net eq "NULL" || ![regexp {^spare_c\d+_tie_\d+$} [$net getName]])} {
    utl::error FLW 966 "eco4: the input $cell/$pin is not on a spare tie"
  }
}
set reused [llength [lsearch -all [dict values $spares] 1]]
puts "eco4: [dict size $spares] spare cells used, $reused of them already in use in release 1.5"

# nets of a kind near a cell: the clock leaves, resets and scan enables of the register file's
# released AHB-Lite registers and of the handshakes' hclk flops, which all take ahb_hresetn,
# and tie-high nets
set kind_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_tiehi"} {
    dict lappend kind_nets @tie_high [list [[$inst findITerm L_HI] getNet] [center $inst]]
    continue
  }
  if {![string match sg13g2_sdfrbp* $master]} {
    continue
  }
  if {![regexp {^u_regfile\.(irq_|staging|tilt_ctrl_|u_(commit|tilt)_crossing\.(busy|req|u_ack_sync\.|u_engaged_sync\.))} $name]} {
    continue
  }
  dict for {kind pin} {@hclk_leaf CLK @hclk_reset RESET_B @scan_enable SCE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict lappend kind_nets $kind [list $net [center $inst]]
    }
  }
}

# a clock leaf takes a new sink only where its driver is strong and it drives flops alone
proc leaf_usable {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    } elseif {![string match sg13g2_sdfrbp* [[[$iterm getInst] getMaster] getName]] && ![string match spare_* [[$iterm getInst] getName]]} {
      return 0
    }
  }
  regexp {_(4|8|16)$} $driver
}

proc nearest_net {kind inst} {
  global kind_nets leaf_limit upper
  set place [center $inst]
  set best {}
  foreach entry [dict get $kind_nets $kind] {
    lassign $entry net location
    if {[sinks $net] >= $leaf_limit || [dict exists $upper [$net getName]]} {
      continue
    }
    if {$kind eq "@hclk_leaf" && ![leaf_usable $net]} {
      continue
    }
    set d [distance $place $location]
    if {$best eq {} || $d < [lindex $best 0]} {
      set best [list $d $net]
    }
  }
  if {$best eq {}} {
    utl::error FLW 967 "eco4: no $kind with room near [$inst getName]"
  }
  return $best
}

global_route -start_incremental

# lift the ties and make the connections
set created {}
set record {}
foreach row $rows {
  lassign $row cell pin name
  set inst [$block findInst $cell]
  set iterm [$inst findITerm $pin]
  if {[string match @* $name]} {
    lassign [nearest_net $name $inst] reach net
    lappend record "$cell/$pin [$net getName] [um $reach] um"
  } elseif {[dict exists $new_nets $name]} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      lappend created $name
    }
  } else {
    set net [$block findNet $name]
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
}
puts "eco4: [llength $created] new nets"
foreach line $record {
  puts "eco4: $line"
}

# a tie left without loads keeps its net: the sign-off counts a cell with no pin joined as
# removed from the netlist
set idle {}
foreach net [$block getNets] {
  if {[regexp {^spare_c\d+_tie_\d+$} [$net getName]] && [sinks $net] == 0} {
    lappend idle [$net getName]
  }
}
puts "eco4: [llength $idle] tie cells left without loads ([join $idle { }])"

# every new net has one driver and a load
foreach name $created {
  set net [$block findNet $name]
  if {[driver_of $net] eq "" || [sinks $net] == 0} {
    utl::error FLW 968 "eco4: the new net $name lacks a driver or a load"
  }
}

# only the nets whose pins changed are routed again. A net of release 1.5 that only gains
# pins keeps its wire, and the route adds the branches to the new pins; a net that loses a
# pin loses its wire, which still reaches the pin that another net now holds
set changed {}
set cleared {}
set pins_after [net_pins]
dict for {name terms} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
    continue
  }
  lappend changed $name
  if {![dict exists $pins_before $name]} {
    continue
  }
  set lost 0
  foreach term [dict get $pins_before $name] {
    if {[lsearch -exact $terms $term] < 0} {
      set lost 1
    }
  }
  set wire [[$block findNet $name] getWire]
  if {$lost && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    lappend cleared $name
  }
}
foreach name $changed {
  if {[dict exists $upper $name]} {
    utl::error FLW 973 "eco4: $name has wires above $::env(ECO4_LAYERS) and would lose them"
  }
}
puts "eco4: [llength $changed] nets to route, [llength $cleared] of them cleared ([join $cleared { }])"

# the changed nets keep to the layers ECO4_LAYERS, so that the masks above stay as released;
# the layout tool's own command for a net's layers is in the hook ECO4_ROUTE_SETTINGS
set eco4_route_nets {}
foreach name $changed {
  lappend eco4_route_nets [$block findNet $name]
}
if {[info exists ::env(ECO4_ROUTE_SETTINGS)] && $::env(ECO4_ROUTE_SETTINGS) ne ""} {
  source $::env(ECO4_ROUTE_SETTINGS)
} else {
  puts "eco4: no hook ECO4_ROUTE_SETTINGS, so the changed nets may take any routing layer"
}
global_route -end_incremental

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set route_args [concat -output_drc $::env(REPORTS_DIR)/eco4_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log $route_args -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args

check_antennas -report_file $::env(REPORTS_DIR)/eco4_antennas.log
if {![design_is_routed]} {
  utl::error FLW 969 "eco4: the design has unrouted nets"
}

# nothing placed may differ from release 1.5, fill included
set moved 0
set resized 0
set removed 0
foreach name [dict keys $before] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  lassign [dict get $before $name] master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $before] + $removed}]
puts "eco4: cells added $added, removed $removed, moved $moved, resized $resized"
if {$added + $removed + $moved + $resized > 0} {
  utl::error FLW 970 "eco4: the change touched the base layers"
}

# nets that take the names of the synthesized registers' outputs
set renamed 0
set stream [open $::env(ECO4_NAMES)]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || $line eq "" || [string match "net,*" $line]} {
    continue
  }
  lassign [split $line ,] old new
  set net [$block findNet $old]
  if {$net eq "NULL" || [$block findNet $new] ne "NULL"} {
    utl::error FLW 972 "eco4: cannot rename $old to $new"
  }
  $net rename $new
  incr renamed
}
close $stream
puts "eco4: $renamed nets renamed"

set stream [open $::env(ECO4_RECORD) w]
puts $stream "connections = [llength $rows]"
puts $stream "spares_used = [dict size $spares]"
puts $stream "new_nets = [llength $created]"
puts $stream "nets_changed = [llength $changed]"
puts $stream "nets_cleared = [llength $cleared]"
puts $stream "layers = $::env(ECO4_LAYERS)"
puts $stream "ties_idle = [llength $idle]"
puts $stream "nets_renamed = $renamed"
foreach line $record {
  puts $stream "found = $line"
}
close $stream

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
