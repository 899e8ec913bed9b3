source $::env(SCRIPTS_DIR)/load.tcl
load_design spares_start.odb spares_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set level $::env(SPARES_LEVEL)
set fraction $::env(SPARES_FRACTION)
set tie_fanout $::env(SPARES_TIE_FANOUT)

# cluster
set cluster_kinds {
  nand2 sg13g2_nand2_2 nand2 sg13g2_nand2_2 nor2 sg13g2_nor2_2 nor2 sg13g2_nor2_2
  inv sg13g2_inv_4 inv sg13g2_inv_4 and2 sg13g2_and2_2 or2 sg13g2_or2_2 mux2 sg13g2_mux2_2
  xor2 sg13g2_xor2_1 a21oi sg13g2_a21oi_2 o21ai sg13g2_o21ai_1 buf sg13g2_buf_4
  delay sg13g2_dlygate4sd3_1 sdfrbp sg13g2_sdfrbp_1 sdfrbp sg13g2_sdfrbp_1
}
set tie_master [$db findMaster sg13g2_tielo]

proc is_physical {inst} {
  regexp {^sg13g2_(fill|decap|antennanp)} [[$inst getMaster] getName]
}
proc is_tie {inst} {
  regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]
}
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc inside {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}
proc um {value} {
  global dbu
  format %.2f [expr {double($value) / $dbu}]
}

# released state
set before {}
foreach inst [$block getInsts] {
  if {![is_physical $inst]} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

# logic area
# in the tile, a channel is the band between two SRAMs of the stack that overlap in x. In
# the top, everything east of the westernmost tile's west edge is excluded (tiles, their
# channels and the clock strip), so that the spares stay in the top region
set macros {}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend macros $rect
  if {[$master getName] eq "vsc_tile"} {
    lappend blocks $rect
  }
}
set regions {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core [$block getCoreArea]
set excluded $macros
set channels {}
if {$level eq "vsc_tile"} {
  foreach a [lsort -integer -index 1 $macros] {
    lassign $a ax0 ay0 ax1 ay1
    set above {}
    foreach b $macros {
      lassign $b bx0 by0 bx1 by1
      if {$by0 >= $ay1 && min($ax1, $bx1) > max($ax0, $bx0) && ($above eq {} || $by0 < [lindex $above 1])} {
        set above $b
      }
    }
    if {$above ne {}} {
      lappend channels [list [expr {max($ax0, [lindex $above 0])}] $ay1 [expr {min($ax1, [lindex $above 2])}] [lindex $above 1]]
    }
  }
} else {
  set west [lindex [lsort -integer -index 0 $blocks] 0 0]
  lappend excluded [list $west [$core yMin] [$core xMax] [$core yMax]]
}
proc in_any {point rects} {
  foreach rect $rects {
    if {[inside $point $rect]} {
      return 1
    }
  }
  return 0
}
# part of the level
proc part_of {point} {
  global level channels
  if {$level eq "vsc_top"} {
    return region
  }
  foreach channel $channels {
    if {[inside $point $channel]} {
      return "channel_at_[expr {int([um [lindex $channel 1]])}]"
    }
  }
  return south
}
set logic {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [is_physical $inst] || [is_tie $inst]} {
    continue
  }
  set place [center $inst]
  if {[in_any $place $excluded]} {
    continue
  }
  lappend logic [list {*}$place [part_of $place]]
}
set cluster_size [expr {[llength $cluster_kinds] / 2}]
set clusters [expr {int(ceil($fraction * [llength $logic] / double($cluster_size)))}]
puts "spares: $level has [llength $logic] logic cells; $clusters clusters of $cluster_size cells"

# free sites
remove_fillers
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
# a region blocks its x span in the rows whose whole height it covers; a row that it covers
# in part holds none of its registers, which the placer kept inside. An excluded zone blocks
# its x span in every row that it touches
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set free {}
set free_sites 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set orient [$row getOrient]
  set spans {}
  if {[dict exists $taken $y]} {
    set spans [dict get $taken $y]
  }
  foreach zone $excluded {
    lassign $zone zx0 zy0 zx1 zy1
    if {$zy0 < [$box yMax] && $zy1 > [$box yMin]} {
      lappend spans [list $zx0 $zx1]
    }
  }
  foreach zone $regions {
    lassign $zone zx0 zy0 zx1 zy1
    if {$zy0 <= [$box yMin] && $zy1 >= [$box yMax]} {
      lappend spans [list $zx0 $zx1]
    }
  }
  set start [$box xMin]
  set row_end [$box xMax]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span sx0 sx1
    if {$sx0 >= $row_end} {
      break
    }
    if {$sx1 <= $start} {
      continue
    }
    if {$sx0 > $start} {
      lappend free [list $y $start $sx0 $orient]
    }
    set start [expr {max($start, $sx1)}]
  }
  if {$start < $row_end} {
    lappend free [list $y $start $row_end $orient]
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set first_row [[lindex [$block getRows] 0] getBBox]
set origin [$first_row xMin]
set row_height [expr {[$first_row yMax] - [$first_row yMin]}]
foreach interval $free {
  incr free_sites [expr {([lindex $interval 2] - [lindex $interval 1]) / $site_width}]
}
puts "spares: [llength $free] free intervals, $free_sites free sites outside regions and excluded zones"

# grid
# the tile's southern part is full (its fill leaves gaps of one to nineteen sites), so the
# clusters stand in the channels' free rows, an equal share in each, and a remainder in the
# lowest channels, which are nearest to the southern part
set targets {}
if {$level eq "vsc_tile"} {
  # a channel counts where it has free sites: the gaps between the SRAM pairs have none
  set hosts {}
  foreach channel [lsort -integer -index 1 $channels] {
    lassign $channel cx0 cy0 cx1 cy1
    set sites 0
    foreach interval $free {
      lassign $interval y start end
      if {$y >= $cy0 && $y < $cy1 && $end > $cx0 && $start < $cx1} {
        incr sites [expr {($end - $start) / $site_width}]
      }
    }
    if {$sites > 0} {
      lappend hosts $channel
    }
  }
  set channels $hosts
  set count [llength $channels]
  set index 0
  foreach channel $channels {
    lassign $channel cx0 cy0 cx1 cy1
    set share [expr {$clusters / $count + ($index < $clusters % $count ? 1 : 0)}]
    for {set k 0} {$k < $share} {incr k} {
      lappend targets [list [expr {$cx0 + ($k + 0.5) * ($cx1 - $cx0) / $share}] [expr {($cy0 + $cy1) / 2.0}]]
    }
    incr index
  }
  set grid "[llength $channels] channels, [join [lmap c $channels {expr {[lindex $c 2] - [lindex $c 0]}}] /] dbu long"
  set pitch_x [expr {([lindex $channels 0 2] - [lindex $channels 0 0]) / max(1.0, $clusters / $count)}]
  set pitch_y [expr {[lindex $channels 1 1] - [lindex $channels 0 1]}]
} else {
  set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
  foreach cell $logic {
    lassign $cell x y
    set x0 [expr {min($x0, $x)}]; set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]; set y1 [expr {max($y1, $y)}]
  }
  set pitch [expr {sqrt(($x1 - $x0) * double($y1 - $y0) / $clusters)}]
  set columns [expr {max(1, int(round(($x1 - $x0) / $pitch)))}]
  set rows [expr {max(1, int(round(($y1 - $y0) / $pitch)))}]
  while {$columns * $rows < $clusters} {
    if {($x1 - $x0) / double($columns) >= ($y1 - $y0) / double($rows)} {
      incr columns
    } else {
      incr rows
    }
  }
  set targets {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend targets [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
    }
  }
  set grid "$columns by $rows over [um $x0] [um $y0] to [um $x1] [um $y1] um"
  set pitch_x [expr {($x1 - $x0) / double($columns)}]
  set pitch_y [expr {($y1 - $y0) / double($rows)}]
}
puts "spares: grid $grid, pitch [um $pitch_x] by [um $pitch_y] um, [llength $targets] clusters"

# spare cells
# each cell takes the free site nearest to its cluster's point, the widest first
proc take {target width} {
  global free site_width row_height origin
  lassign $target tx ty
  set best {}
  set best_index -1
  set index 0
  foreach interval $free {
    lassign $interval y start end orient
    set low [expr {$origin + (($start - $origin + $site_width - 1) / $site_width) * $site_width}]
    set high [expr {$origin + (($end - $width - $origin) / $site_width) * $site_width}]
    if {$high >= $low} {
      set x [expr {$origin + ((int($tx - $width / 2.0) - $origin) / $site_width) * $site_width}]
      set x [expr {max($low, min($high, $x))}]
      set d [expr {hypot($x + $width / 2.0 - $tx, $y + $row_height / 2.0 - $ty)}]
      if {$best eq {} || $d < [lindex $best 0]} {
        set best [list $d $x $y $orient]
        set best_index $index
      }
    }
    incr index
  }
  if {$best eq {}} {
    set widest 0
    foreach interval $free {
      set widest [expr {max($widest, [lindex $interval 2] - [lindex $interval 1])}]
    }
    error "spares: no free interval of [expr {$width / $site_width}] sites near $target\
      ([llength $free] intervals, the widest [expr {$widest / $site_width}] sites)"
  }
  lassign $best d x y orient
  lassign [lindex $free $best_index] iy start end iorient
  set pieces {}
  if {$x > $start} {
    lappend pieces [list $y $start $x $orient]
  }
  if {$x + $width < $end} {
    lappend pieces [list $y [expr {$x + $width}] $end $orient]
  }
  set free [lreplace $free $best_index $best_index {*}$pieces]
  list $x $y $orient
}

# released cells locked through the stage
set statuses {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# a cluster stands where a window of 3 by 3 bins of 20 um has its sites free in gaps of six
# sites or more, and one of 5 by 5 bins a gap for each flop, as near to its grid point as
# that allows, so that its cells stay together. Where the dense logic keeps such a window
# over 50 um further away than a 5 by 5 window with those sites, the cluster takes the
# larger window, and its flops the nearest gaps that hold them
set bin [expr {20 * $dbu}]
proc count_bins {wide} {
  global free bin site_width bins long
  set bins {}
  set long {}
  foreach interval $free {
    lassign $interval y start end
    set sites [expr {($end - $start) / $site_width}]
    if {$sites < 6} {
      continue
    }
    if {$end - $start >= $wide} {
      dict incr long "[expr {$start / $bin}],[expr {$y / $bin}]"
    }
    for {set x $start} {$x < $end} {set x [expr {($x / $bin + 1) * $bin}]} {
      set piece [expr {min($end, ($x / $bin + 1) * $bin) - $x}]
      dict incr bins "[expr {$x / $bin}],[expr {$y / $bin}]" [expr {$piece / $site_width}]
    }
  }
}
proc room_near {target need wide_count span} {
  global bins long bin
  lassign $target tx ty
  set best {}
  set reach [expr {($span - 1) / 2}]
  dict for {key sites} $bins {
    lassign [split $key ,] bx by
    set total 0
    set wide 0
    foreach dx {-2 -1 0 1 2} {
      foreach dy {-2 -1 0 1 2} {
        set neighbour "[expr {$bx + $dx}],[expr {$by + $dy}]"
        if {abs($dx) <= $reach && abs($dy) <= $reach && [dict exists $bins $neighbour]} {
          incr total [dict get $bins $neighbour]
        }
        if {[dict exists $long $neighbour]} {
          incr wide [dict get $long $neighbour]
        }
      }
    }
    if {$total < $need || $wide < $wide_count} {
      continue
    }
    set point [list [expr {($bx + 0.5) * $bin}] [expr {($by + 0.5) * $bin}]]
    set d [expr {hypot([lindex $point 0] - $tx, [lindex $point 1] - $ty)}]
    if {$best eq {} || $d < [lindex $best 0]} {
      set best [list $d $point]
    }
  }
  if {$best eq {}} {
    error "spares: no room for a cluster near $target"
  }
  return $best
}

global_route -start_incremental

set added {}
set ties {}
set tie_nets {}
set cluster_cells {}
set index 0
foreach target $targets {
  set tag [format "spare_c%02d" $index]
  set cells {}
  set inputs {}
  foreach {kind master_name} $cluster_kinds {
    set master [$db findMaster $master_name]
    set count 0
    while {[$block findInst "${tag}_${kind}_$count"] ne "NULL"} {
      incr count
    }
    set inst [odb::dbInst_create $block $master "${tag}_${kind}_$count"]
    lappend cells $inst
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        lappend inputs [list $inst [$mterm getName]]
      }
    }
  }
  # ties
  set tie_count [expr {int(ceil([llength $inputs] / double($tie_fanout)))}]
  for {set k 0} {$k < $tie_count} {incr k} {
    set tie [odb::dbInst_create $block $tie_master "${tag}_tielo_$k"]
    set net [odb::dbNet_create $block "${tag}_tie_$k"]
    [$tie findITerm L_LO] connect $net
    lappend cells $tie
    lappend ties $tie
    lappend tie_nets $net
    foreach pin [lrange $inputs [expr {$k * $tie_fanout}] [expr {($k + 1) * $tie_fanout - 1}]] {
      lassign $pin inst name
      [$inst findITerm $name] connect $net
    }
  }
  set need 0
  foreach inst $cells {
    incr need [expr {[[$inst getMaster] getWidth] / $site_width}]
  }
  set widest 0
  set wide_cells 0
  foreach inst $cells {
    set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
  }
  foreach inst $cells {
    if {[[$inst getMaster] getWidth] == $widest} {
      incr wide_cells
    }
  }
  count_bins $widest
  lassign [room_near $target $need $wide_cells 3] near point
  lassign [room_near $target $need 0 5] near_loose point_loose
  if {$near - $near_loose > 50 * $dbu} {
    set point $point_loose
  }
  puts "spares: $tag at [um [lindex $point 0]] [um [lindex $point 1]] for its grid point [um [lindex $target 0]] [um [lindex $target 1]]"
  foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells] {
    lassign [take $point [[$inst getMaster] getWidth]] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  lappend cluster_cells $cells
  set added [concat $added $cells]
  incr index
}
global_connect
check_placement -verbose
puts "spares: [llength $added] cells added, [llength $ties] of them tie cells, [llength $tie_nets] nets"

# reach, by part
set centres {}
foreach cells $cluster_cells {
  set sx 0
  set sy 0
  foreach inst $cells {
    lassign [center $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  lappend centres [list [expr {$sx / [llength $cells]}] [expr {$sy / [llength $cells]}]]
}
set reach {}
foreach cell $logic {
  lassign $cell x y part
  set best Inf
  foreach centre $centres {
    set best [expr {min($best, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
  }
  if {![dict exists $reach $part] || $best > [lindex [dict get $reach $part] 0]} {
    dict set reach $part [list $best $x $y]
  }
}
set beyond {}
foreach cell $logic {
  lassign $cell x y part
  set best Inf
  foreach centre $centres {
    set best [expr {min($best, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
  }
  if {$best > $::env(SPARES_REACH) * $dbu} {
    dict incr beyond $part
  }
}
dict for {part count} $beyond {
  puts "spares: $count logic cells in $part lie over $::env(SPARES_REACH) um from a cluster"
}
dict for {part worst} $reach {
  puts "spares: greatest distance to a cluster in $part [um [lindex $worst 0]] um, at [um [lindex $worst 1]] [um [lindex $worst 2]]"
}
set spread 0
set flop_spread 0
foreach cells $cluster_cells centre $centres {
  foreach inst $cells {
    lassign [center $inst] x y
    set d [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
    if {[string match *sdfrbp* [[$inst getMaster] getName]]} {
      set flop_spread [expr {max($flop_spread, $d)}]
    } else {
      set spread [expr {max($spread, $d)}]
    }
  }
}
puts "spares: a spare gate lies up to [um $spread] um from its cluster's centre, a spare flop up to [um $flop_spread] um"

# reach of the spare flops alone, by part
set spare_flops {}
foreach inst $added {
  if {[string match *sdfrbp* [[$inst getMaster] getName]]} {
    lappend spare_flops $inst
  }
}
set flop_reach {}
set flop_beyond {}
foreach cell $logic {
  lassign $cell x y part
  set best Inf
  foreach flop $spare_flops {
    lassign [center $flop] fx fy
    set best [expr {min($best, hypot($x - $fx, $y - $fy))}]
  }
  if {![dict exists $flop_reach $part] || $best > [dict get $flop_reach $part]} {
    dict set flop_reach $part $best
  }
  if {$best > $::env(SPARES_REACH) * $dbu} {
    dict incr flop_beyond $part
  }
}
dict for {part worst} $flop_reach {
  set count [expr {[dict exists $flop_beyond $part] ? [dict get $flop_beyond $part] : 0}]
  puts "spares: greatest distance to a spare flop in $part [um $worst] um; $count logic cells lie over\
 $::env(SPARES_REACH) um from one"
}

# clock leaves with room for a spare flop: a leaf net that clocks flops alone, fewer than
# eight of them. The leaf net carries the true clock, so a spare flop's clock pin joins it
# as it stands
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?dfrbp} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  set sinks {}
  set flops_only 1
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      if {![regexp {^sg13g2_s?dfrbp} [[[$iterm getInst] getMaster] getName]]} {
        set flops_only 0
      }
      lappend sinks [center [$iterm getInst]]
    }
  }
  if {$flops_only && [llength $sinks] < 8} {
    dict set leaves [$net getName] $sinks
  }
}
set stream [open $::env(SPARES_CLOCKS) w]
puts $stream "# clock leaves for the spare flops of $level, release 1.2: written by flow/scripts/spares.tcl"
puts $stream "# from the level's spares stage. Each line names the nearest leaf net with fewer than eight"
puts $stream "# flops, its flops, and the distance in um from the spare flop to the nearest of them"
puts $stream "level,flop,leaf_net,leaf_flops,distance"
set leaf_reach 0
foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spare_flops] {
  lassign [center $flop] fx fy
  set best {}
  dict for {name sinks} $leaves {
    foreach sink $sinks {
      set d [expr {hypot([lindex $sink 0] - $fx, [lindex $sink 1] - $fy)}]
      if {$best eq {} || $d < [lindex $best 0]} {
        set best [list $d $name [llength $sinks]]
      }
    }
  }
  lassign $best d name count
  set leaf_reach [expr {max($leaf_reach, $d)}]
  puts $stream "$level,[$flop getName],$name,$count,[um $d]"
}
close $stream
puts "spares: [dict size $leaves] clock leaves with room; every spare flop lies within [um $leaf_reach] um of a flop on one"

# route the tie nets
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
set route_args [concat -output_drc $::env(REPORTS_DIR)/spares_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log $route_args -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args

for {set pass 0} {$pass < 3 && [repair_antennas]} {incr pass} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/spares_antennas.log

# a diode that the repair adds takes a spare's name, so that the frozen comparison counts
# it with the stage's cells
set diodes 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_antennanp} [[$inst getMaster] getName]] && ![dict exists $statuses [$inst getName]]} {
    $inst rename "spare_antenna_$diodes"
    lappend added $inst
    incr diodes
  }
}
if {![design_is_routed]} {
  error "spares: the design has unrouted nets"
}

dict for {name status} $statuses {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}
filler_placement $::env(FILL_CELLS)
global_connect

# released cells after the stage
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
puts "spares: released cells moved $moved, resized $resized, removed $removed; new antenna diodes $diodes"

# spare list and record
set stream [open $::env(SPARES_LIST) w]
puts $stream "# spare cells of $level, release 1.2: written by flow/scripts/spares.tcl from the level's spares stage"
puts $stream "# x and y are the lower left corner of each cell in um; every input is tied low through the"
puts $stream "# cluster's tie cells (spare_cNN_tielo_K, net spare_cNN_tie_K) and every output is open"
puts $stream "level,name,cell,x,y"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $added] {
  set location [$inst getLocation]
  puts $stream "$level,[$inst getName],[[$inst getMaster] getName],[um [lindex $location 0]],[um [lindex $location 1]]"
}
close $stream

set stream [open $::env(SPARES_RECORD) w]
puts $stream "level = $level"
puts $stream "logic_cells = [llength $logic]"
puts $stream "free_sites = $free_sites"
puts $stream "clusters = [llength $targets]"
puts $stream "grid = $grid"
puts $stream "pitch_um = [um $pitch_x] [um $pitch_y]"
puts $stream "cells_added = [llength $added]"
puts $stream "tie_cells = [llength $ties]"
puts $stream "tie_nets = [llength $tie_nets]"
dict for {part worst} $reach {
  puts $stream "reach_${part}_um = [um [lindex $worst 0]]"
}
puts $stream "cluster_spread_um = [um $spread]"
puts $stream "flop_spread_um = [um $flop_spread]"
dict for {part worst} $flop_reach {
  puts $stream "flop_reach_${part}_um = [um $worst]"
}
puts $stream "clock_leaves_with_room = [dict size $leaves]"
puts $stream "clock_leaf_reach_um = [um $leaf_reach]"
puts $stream "released_moved = $moved"
puts $stream "released_resized = $resized"
puts $stream "released_removed = $removed"
puts $stream "antenna_diodes_added = $diodes"
close $stream

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
