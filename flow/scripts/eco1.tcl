source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_start.odb eco1_start.sdc
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set eco_cells {}
set eco_flops {}
set eco_rewires {}
set eco_moves {}
source $::env(ECO_EDITS)

proc is_sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  regexp {^sg13g2_(s?dfrbp|dllrq|slgcp)} [$master getName]
}

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|dlygate4sd[123])_} [[$inst getMaster] getName]
}

proc is_physical {inst} {
  regexp {^sg13g2_(fill|decap|antennanp)} [[$inst getMaster] getName]
}

proc output_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_term {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc dead {inst} {
  if {[is_sequential $inst] || [is_physical $inst]} {
    return 0
  }
  set output [output_term $inst]
  if {$output eq "NULL"} {
    return 0
  }
  set net [$output getNet]
  expr {$net eq "NULL" || [loads $net] == 0}
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the clock port that a clock net comes from, through the tree's buffers, inverters and gates
proc clock_root {net} {
  global clock_roots
  set start $net
  set seen 0
  while {$net ne "NULL" && $seen < 64} {
    if {[info exists clock_roots([$net getName])]} {
      set clock_roots([$start getName]) $clock_roots([$net getName])
      return $clock_roots([$net getName])
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set clock_roots([$start getName]) [[lindex $bterms 0] getName]
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_term $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      break
    }
    set next NULL
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $name in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    set net $next
    incr seen
  }
  set clock_roots([$start getName]) ""
  return ""
}

# released state, to count what the patch moves and removes
set before {}
set dangling {}
foreach inst [$block getInsts] {
  if {[is_physical $inst]} {
    continue
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dead $inst]} {
    lappend dangling [$inst getName]
  }
}
puts "eco1: [dict size $before] cells in the released top, [llength $dangling] of them driving nothing"

# pins of every signal net, to find the nets that the patch touches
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
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set pins_before [net_pins]

remove_fillers
global_route -start_incremental

# nets and cells of the patch
proc new_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# an input port is read behind its buffer, which the port keeps to itself
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 901 "eco1: no port $name"
  }
  set net [$bterm getNet]
  set readers [$net getITerms]
  if {[llength $readers] == 1 && [is_buffer [[lindex $readers 0] getInst]]} {
    set net [[output_term [[lindex $readers 0] getInst]] getNet]
  }
  return $net
}

set ties 0
proc constant_net {value} {
  global block db ties
  set master [$db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
  set tie [odb::dbInst_create $block $master "eco1_tie_$ties"]
  set net [odb::dbNet_create $block "eco1_tie_net_$ties"]
  incr ties
  [output_term $tie] connect $net
  return $net
}

proc reference_net {value} {
  global block
  switch [lindex $value 0] {
    new {
      return [new_net [lindex $value 1]]
    }
    port {
      return [port_net [lindex $value 1]]
    }
    const {
      return [constant_net [lindex $value 1]]
    }
    pin {
      set inst [$block findInst [lindex $value 1]]
      if {$inst eq "NULL"} {
        utl::error FLW 902 "eco1: no cell [lindex $value 1] in the released top"
      }
      set iterm [$inst findITerm [lindex $value 2]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco1_open_[lindex $value 1]_[lindex $value 2]"]
        $iterm connect $net
      }
      return $net
    }
  }
  utl::error FLW 903 "eco1: unknown reference $value"
}

set added {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend added $inst
  foreach {pin value} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 907 "eco1: $master has no pin $pin"
    }
    $iterm connect [reference_net $value]
  }
}

# new registers are scan flops; clock and scan pins are joined once they are placed
set scan_master [$db findMaster $::env(SCAN_FLOP)]
set flops {}
foreach flop $eco_flops {
  lassign $flop name master domain pins
  # bus brackets in a register's name are escaped, as in every released register
  set name [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create $block $scan_master $name]
  lappend added $inst
  lappend flops [list $inst $domain]
  foreach {pin value} $pins {
    if {$pin eq "CLK"} {
      continue
    }
    [$inst findITerm $pin] connect [reference_net $value]
  }
}

# a changed input takes its new cone behind the buffers and delay cells that feed it alone
set rewired 0
foreach rewire $eco_rewires {
  lassign $rewire owner pin value
  if {$owner eq "port"} {
    set iterm NULL
    set net [[$block findBTerm $pin] getNet]
  } else {
    set iterm [[$block findInst $owner] findITerm $pin]
    set net [$iterm getNet]
  }
  while {$net ne "NULL" && [loads $net] == 1} {
    set driver [driver_term $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set iterm [[$driver getInst] findITerm A]
    set net [$iterm getNet]
  }
  if {$iterm eq "NULL"} {
    utl::error FLW 904 "eco1: the output $pin has no buffer of its own"
  }
  # a port buffer is dont_touch, and stays so once its input is moved
  set held [[$iterm getInst] isDoNotTouch]
  [$iterm getInst] setDoNotTouch 0
  $iterm disconnect
  $iterm connect [reference_net $value]
  [$iterm getInst] setDoNotTouch $held
  incr rewired
}

# a rectified net hands every load but the patch's own cells to the patch's output
set added_names {}
foreach inst $added {
  dict set added_names [$inst getName] 1
}
set moved_loads 0
foreach move $eco_moves {
  lassign $move owner pin value
  set source [[$block findInst $owner] findITerm $pin]
  set net [$source getNet]
  set target [reference_net $value]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $added_names [$inst getName]]} {
      continue
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $target
    $inst setDoNotTouch $held
    incr moved_loads
  }
}
puts "eco1: [llength $eco_moves] rectified nets, $moved_loads loads moved"

# cells that now drive nothing, and the nets left without pins
set removed {}
set sweep 1
while {$sweep} {
  set sweep 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco1_* $name] || $name in $dangling || ![dead $inst]} {
      continue
    }
    lappend removed $name
    odb::dbInst_destroy $inst
    set sweep 1
  }
}
set emptied 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "eco1: [llength $added] cells added, [llength $removed] removed, $rewired inputs rewired, $emptied nets emptied"
set record [open $::env(RESULTS_DIR)/eco1_removed.txt w]
puts $record [join [lsort $removed] \n]
close $record
set record [open $::env(RESULTS_DIR)/eco1_flops.txt w]
puts $record [join [lsort [lmap entry $flops {[lindex $entry 0] getName}]] \n]
close $record

# first places: the mean of the placed pins around each new cell, repeated so that cells
# between new cells settle between their anchors
proc settle {passes} {
  global added places pinned
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach inst $added {
      if {[dict exists $pinned [$inst getName]]} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 40} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          set name [$neighbour getName]
          if {[dict exists $places $name]} {
            set place [dict get $places $name]
            if {$place eq ""} {
              continue
            }
          } else {
            set place [center $neighbour]
          }
          set sum_x [expr {$sum_x + [lindex $place 0]}]
          set sum_y [expr {$sum_y + [lindex $place 1]}]
          incr count
        }
      }
      if {$count > 0} {
        dict set places [$inst getName] [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
      }
    }
  }
}

set places {}
set pinned {}
foreach inst $added {
  dict set places [$inst getName] {}
}
settle 30

# each new flop hangs on the nearest leaf of its clock that has room, and takes the scan
# enable of the flop beside it. The flop is placed beside that flop, so that the leaf's wire
# stays short, and the logic around it settles again
set leaf_limit $::env(ECO_LEAF_FANOUT)
set released_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [$scan_master getName] && ![string match $::env(SCAN_FLOP_PATTERN) [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match eco1_* [$inst getName]] || [lsearch -exact -index 0 $flops $inst] >= 0} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    continue
  }
  lappend released_flops [list $inst [clock_root $clock] [center $inst]]
}

# a leaf that clocks an SRAM sets that SRAM's clock lead, so only leaves of flops take more
proc flops_only {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match $::env(SCAN_FLOP_PATTERN) [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# the small leaves that the tree left at its edges are driven by single-strength inverters,
# which a far sink would slow beyond the clock's slew limit
proc strong_leaf {net} {
  set driver [driver_term $net]
  expr {$driver ne "NULL" && [regexp {_(4|8|16)$} [[[$driver getInst] getMaster] getName]]}
}

proc nearest_flops {place domain} {
  global released_flops
  set ranked {}
  foreach entry $released_flops {
    lassign $entry inst root location
    if {$root eq $domain} {
      lappend ranked [list [distance $place $location] $inst]
    }
  }
  lsort -integer -index 0 $ranked
}

foreach entry $flops {
  lassign $entry inst domain
  set hung 0
  foreach candidate [nearest_flops [dict get $places [$inst getName]] $domain] {
    set neighbour [lindex $candidate 1]
    set leaf [[$neighbour findITerm CLK] getNet]
    if {[llength [$leaf getITerms]] - 1 >= $leaf_limit || ![flops_only $leaf] || ![strong_leaf $leaf]} {
      continue
    }
    [$inst findITerm CLK] connect $leaf
    [$inst findITerm SCE] connect [[$neighbour findITerm SCE] getNet]
    dict set places [$inst getName] [center $neighbour]
    dict set pinned [$inst getName] 1
    puts "eco1: [$inst getName] on leaf [$leaf getName] ([expr {[lindex $candidate 0] / 1000.0}] um away)"
    set hung 1
    break
  }
  if {!$hung} {
    utl::error FLW 905 "eco1: no leaf of $domain with room for [$inst getName]"
  }
}

settle 10

set core [$block getCoreArea]
foreach inst $added {
  set place [dict get $places [$inst getName]]
  if {$place eq ""} {
    set place [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
  $inst setLocation [lindex $place 0] [lindex $place 1]
  $inst setPlacementStatus PLACED
}

# legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco1_* [$inst getName]] && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# each register's new bits join a chain of their domain as one group, ahead of the nearest
# released flop whose scan input comes from another flop of the same domain
set groups {}
foreach entry $flops {
  lassign $entry inst domain
  regsub {\\?\[\d+\\?\].*$} [$inst getName] {} group
  dict lappend groups $group $entry
}
set stitched 0
dict for {group entries} $groups {
  set domain [lindex $entries 0 1]
  set members [lsort -command {apply {{a b} {
    expr {[lindex [center [lindex $a 0]] 0] - [lindex [center [lindex $b 0]] 0]}
  }}} $entries]
  set first [lindex $members 0 0]
  set target NULL
  foreach candidate [nearest_flops [center $first] $domain] {
    set next [lindex $candidate 1]
    set input [[$next findITerm SCD] getNet]
    set source [driver_term $input]
    while {$source ne "NULL" && [is_buffer [$source getInst]]} {
      set source [driver_term [[[$source getInst] findITerm A] getNet]]
    }
    if {$source eq "NULL"} {
      continue
    }
    set previous [$source getInst]
    if {[string match $::env(SCAN_FLOP_PATTERN) [[$previous getMaster] getName]]
        && [clock_root [[$previous findITerm CLK] getNet]] eq $domain} {
      set target $next
      break
    }
  }
  if {$target eq "NULL"} {
    utl::error FLW 906 "eco1: no place in a $domain chain for $group"
  }
  set chain_in [[$target findITerm SCD] getNet]
  foreach entry $members {
    set inst [lindex $entry 0]
    [$inst findITerm SCD] connect $chain_in
    set chain_in [[$inst findITerm Q] getNet]
    incr stitched
  }
  set scan_input [$target findITerm SCD]
  $scan_input disconnect
  $scan_input connect $chain_in
  puts "eco1: $group joins a $domain chain ahead of [$target getName]"
}
puts "eco1: $stitched flops stitched"

# the patch's own cells are sized and buffered on placement parasitics before the route,
# with every released cell held, and the new cells are legalized again
set held_cells {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    continue
  }
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN)
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the patch's nets and every net whose pins changed are routed again
set rerouted 0
dict for {name terms} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco1: $rerouted nets to route"
global_route -end_incremental

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set route_args [concat -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log $route_args -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
orfs_write_db $::env(RESULTS_DIR)/eco1_routed.odb

# repair on extracted wires, with the released top's routed repair stage; released cells
# stay where they are
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# the released tie cells keep their loads: left free, the repair splits their fanout all
# over the top, SRAM pins included
set ties_held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    set net [[output_term $inst] getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
    lappend ties_held $inst
  }
}
source $::env(PROJECT_DIR)/tools/routed_repair.tcl
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $ties_held {
  $inst setDoNotTouch 0
  set net [[output_term $inst] getNet]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}

# rerouted long nets can break antenna rules again
for {set pass 0} {$pass < 3 && [repair_antennas]} {incr pass} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log
if {![design_is_routed]} {
  error "eco1: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect

# what the patch did to the released cells
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_physical $inst] || ![dict exists $before $name]} {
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
puts "eco1: released cells moved $moved, resized $resized"
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
