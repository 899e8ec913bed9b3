source [file join [file dirname [info script]] top_open_strip.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::spine_master [[ord::get_db] findMaster $::env(CLOCK_SPINE_BUFFER)]
set ::spine_step [expr {round($::env(CLOCK_SPINE_STEP) * $dbu)}]
set step $::spine_step
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]

# one spine buffer, centred on a point and snapped to the sites of the nearest row
proc spine_buffer {name point input} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master $::spine_master
  set site [[lindex [$block getRows] 0] getSite]
  set row_h [$site getHeight]
  set site_w [$site getWidth]
  lassign $point x y
  set row [expr {max(0, ($y - [$core yMin]) / $row_h)}]
  set x [expr {$x - [$master getWidth] / 2}]
  set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_w) * $site_w}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation $x [expr {[$core yMin] + $row * $row_h}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

proc path_length {points} {
  set length 0
  foreach {x0 y0} [join [lrange $points 0 end-1]] {x1 y1} [join [lrange $points 1 end]] {
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# a run of buffers spread evenly along a manhattan path, the last at its end; the net of the
# last one comes back
proc spine_run {name input points count} {
  set length [path_length $points]
  set net $input
  for {set stage 1} {$stage <= $count} {incr stage} {
    set left [expr {$length * $stage / $count}]
    foreach {x0 y0} [join [lrange $points 0 end-1]] {x1 y1} [join [lrange $points 1 end]] {
      set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$left <= $piece} {
        break
      }
      set left [expr {$left - $piece}]
    }
    set fraction [expr {$piece ? double($left) / $piece : 0.0}]
    set point [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
    set net [spine_buffer ${name}_$stage $point $net]
  }
  return $net
}

proc stages {length} {
  expr {max(1, round(double($length) / $::spine_step))}
}

# sites: the tiles' clock pins and the centre of the top region's clock pins
set clock_net [[$block findBTerm clk] getNet]
set tiles {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "vsc_tile"} {
    lappend tiles $iterm
  }
}
set tiles [lsort -command {apply {{a b} {
  expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} $tiles]
set top_sinks {}
set sum_x 0
set sum_y 0
foreach iterm [$clock_net getITerms] {
  if {[lsearch -exact $tiles $iterm] >= 0} {
    continue
  }
  lappend top_sinks $iterm
  lassign [$iterm getAvgXY] found x y
  incr sum_x $x
  incr sum_y $y
}
set top_x [expr {$sum_x / [llength $top_sinks]}]
set top_y [expr {$sum_y / [llength $top_sinks]}]
set tile_pins {}
foreach iterm $tiles {
  lassign [$iterm getAvgXY] found x y
  lappend tile_pins $x
}
set tile_y [[[[lindex $tiles 0] getInst] getBBox] yMin]

# the strip's rows: trunk, halves, quarters, the fold back west and the tile drivers
set strip [list]
for {set row 0} {[$core yMin] + ($row + 1) * $row_h <= $tile_y} {incr row} {
  lappend strip [expr {[$core yMin] + $row * $row_h + $row_h / 2}]
}
lassign $strip -> trunk_y half_y quarter_y fold_y
set end_y [lindex $strip end-1]

# the tiles hang on an h-tree whose centre lies midway between the outer tiles, so that each
# tile is reached over the same length of wire and the same number of stages
set centre [expr {([lindex $tile_pins 0] + [lindex $tile_pins end]) / 2}]
set west [expr {([lindex $tile_pins 0] + [lindex $tile_pins 1]) / 2}]
set east [expr {([lindex $tile_pins 2] + [lindex $tile_pins 3]) / 2}]
set half_stages [stages [expr {$centre - $west}]]
set quarter_stages [stages [expr {$west - [lindex $tile_pins 0] + $end_y - $half_y}]]

# the top region's branch leaves the trunk at a fork and runs back west along the strip, then
# north to the centre of its pins; the fork lies where that branch is as long as the tiles'
# from the fork, plus whole stages for the lead that the tiles' own trees take over the top's
set lead_stages $::env(CLOCK_TOP_LEAD_STAGES)
set rise [expr {abs($top_y - $fold_y) + $fold_y - $trunk_y}]
set fork [expr {($centre + $top_x - $rise + ($half_stages + $quarter_stages + $lead_stages) * $step) / 2}]
set fork [expr {min($fork, $centre - $step)}]
set trunk_stages [stages [expr {$centre - $fork}]]
set top_stages [expr {$trunk_stages + $half_stages + $quarter_stages + $lead_stages}]

# root at the clock pin, trunk east to the fork and on to the centre
set clock_x [[[$block findBTerm clk] getBBox] xCenter]
set root [spine_buffer clock_spine_root [list $clock_x $trunk_y] $clock_net]
set fork_net [spine_run clock_spine_trunk $root [list [list $clock_x $trunk_y] [list $fork $trunk_y]] \
  [stages [expr {$fork - $clock_x}]]]
set centre_net [spine_run clock_spine_centre $fork_net [list [list $fork $trunk_y] [list $centre $trunk_y]] $trunk_stages]

# halves and quarters of the h-tree
set taps {}
foreach side {west east} middle [list $west $east] pins [list [lrange $tile_pins 0 1] [lrange $tile_pins 2 3]] {
  set half_net [spine_run clock_spine_$side $centre_net \
    [list [list $centre $trunk_y] [list $centre $half_y] [list $middle $half_y]] $half_stages]
  foreach pin $pins {
    lappend taps [spine_run clock_spine_tile[llength $taps] $half_net \
      [list [list $middle $half_y] [list $middle $quarter_y] [list $pin $quarter_y] [list $pin $end_y]] $quarter_stages]
  }
}

# top region branch
set top_tap [spine_run clock_spine_top $fork_net \
  [list [list $fork $trunk_y] [list $fork $fold_y] [list $top_x $fold_y] [list $top_x $top_y]] $top_stages]

# tiles onto their taps
foreach iterm $tiles tap $taps {
  $iterm disconnect
  $iterm connect $tap
}

# a gated branch takes the gate's delay and a subtree of its own on top of the tree, so the
# gates hang one stage ahead of the tap
set gate_feed [[[$block findInst clock_spine_top_$top_stages] findITerm A] getNet]
foreach iterm $top_sinks {
  $iterm disconnect
  if {[[[$iterm getInst] getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
    $iterm connect $gate_feed
  } else {
    $iterm connect $top_tap
  }
}

# supplies of the new buffers
global_connect
puts [format "clock: spine of %d stages to each tile, %d to the top region (%d for the lead), fork at %.2f um" \
  [expr {[stages [expr {$fork - $clock_x}]] + 1 + $trunk_stages + $half_stages + $quarter_stages}] \
  [expr {[stages [expr {$fork - $clock_x}]] + 1 + $top_stages}] $lead_stages [expr {double($fork) / $dbu}]]

# the tree builder takes only the leaf nets: the top region's tap, the nets behind its clock
# gates and the bus clock, so that the spine is left as placed
set leaf_nets [list [$top_tap getName] hclk]
foreach iterm [$gate_feed getITerms] {
  set gate [$iterm getInst]
  if {[[$gate getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
    lappend leaf_nets [[[$gate findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $leaf_nets]]
puts "clock: leaf nets $leaf_nets"
