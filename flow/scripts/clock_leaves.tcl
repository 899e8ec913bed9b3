# the tree builder leaves some registers 300 to 440 um from their leaf buffer, where the rows
# beside them are full; their wires then set the clock-pin slew and most of the routed skew.
# such a register moves to the nearest leaf of the same tree that has room, and a leaf buffer
# far from its registers moves to them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set far [expr {$::env(CLOCK_LEAF_REACH) * $dbu}]

proc leaf_center {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set location [[$iterm getInst] getLocation]
    set x [expr {$x + [lindex $location 0]}]
    set y [expr {$y + [lindex $location 1]}]
    incr count
  }
  list [expr {$x / max($count, 1)}] [expr {$y / max($count, 1)}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# leaf nets: a clock buffer named as a leaf that drives registers alone
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  set plain 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] isBlock] || [[$iterm getInst] isDoNotTouch]} {
      set plain 0
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || !$plain || ![regexp {^clkbuf_leaf_[0-9]+_(.*)$} [$driver getName] -> tree]} continue
  dict set leaves [$net getName] [list $tree $driver $net [llength $sinks]]
}

set rehung 0
set moved 0
for {set round 0} {$round < 3} {incr round} {
  dict for {name leaf} $leaves {
    lassign $leaf tree driver net count
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set place [[$iterm getInst] getLocation]
      set reach [distance $place [$driver getLocation]]
      if {$reach <= $far} continue
      set best ""
      set best_reach [expr {$reach / 2}]
      dict for {other candidate} $leaves {
        lassign $candidate other_tree other_driver other_net other_count
        if {$other_tree ne $tree || $other_count >= $::env(CTS_CLUSTER_SIZE)} continue
        set other_reach [distance $place [$other_driver getLocation]]
        if {$other_reach < $best_reach} {
          set best $other
          set best_reach $other_reach
        }
      }
      if {$best eq ""} continue
      lassign [dict get $leaves $best] other_tree other_driver other_net other_count
      $iterm disconnect
      $iterm connect $other_net
      dict set leaves $best [list $other_tree $other_driver $other_net [expr {$other_count + 1}]]
      dict set leaves $name [list $tree $driver $net [incr count -1]]
      incr rehung
    }
  }

  dict for {name leaf} $leaves {
    lassign $leaf tree driver net count
    if {$count == 0} continue
    set center [leaf_center $net]
    if {[distance $center [$driver getLocation]] > 40 * $dbu} {
      $driver setLocation {*}$center
      $driver setPlacementStatus PLACED
      incr moved
    }
  }
  detailed_placement
}
# registers that still lie far from their leaf get a copy of the leaf buffer beside them, fed
# from the same parent net
set copies 0
dict for {name leaf} $leaves {
  lassign $leaf tree driver net count
  set distant {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [distance [[$iterm getInst] getLocation] [$driver getLocation]] > $far} {
      lappend distant $iterm
    }
  }
  if {[llength $distant] == 0} continue
  set input [lindex [lmap iterm [$driver getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}
  }] 0]
  set copy_name [$driver getName]_far
  set copy [odb::dbInst_create $block [$driver getMaster] $copy_name]
  set copy_net [odb::dbNet_create $block ${copy_name}_net]
  $copy_net setSigType CLOCK
  foreach iterm [$copy getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $copy_net
    }
  }
  set x 0
  set y 0
  foreach iterm $distant {
    set location [[$iterm getInst] getLocation]
    set x [expr {$x + [lindex $location 0]}]
    set y [expr {$y + [lindex $location 1]}]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {$x / [llength $distant]}] [expr {$y / [llength $distant]}]
  $copy setPlacementStatus PLACED
  incr copies
}
global_connect
detailed_placement
puts "clock: $rehung registers moved to a nearer leaf, $moved leaf buffers moved to their registers, $copies leaf buffers copied"
