set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buffer [$db findMaster $::env(SCAN_BUFFER)]

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_point {bterm} {
  center [$bterm getBBox]
}

# new cells start at a pin or a flop, inside the core; detailed placement legalizes them
proc add_cell {master name point} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign $point x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc plain {name} {
  string map {[ _ ] {}} $name
}

# feedthroughs: a buffer at each port, one for both where nothing else reads the input
set feedthroughs 0
foreach output [$block getBTerms] {
  if {[$output getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$output getNet]
  set input NULL
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set input $bterm
    }
  }
  if {$input eq "NULL"} {
    continue
  }
  set source $net
  set loads [$net getITerms]
  if {[llength $loads] > 0} {
    set source [add_net "[plain [$input getName]]_buffered"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $source
    }
    set head [add_cell $buffer "feed_[plain [$input getName]]" [port_point $input]]
    [$head findITerm A] connect $net
    [$head findITerm X] connect $source
  }
  $output disconnect
  set driven [add_net "[plain [$output getName]]_driven"]
  $output connect $driven

  # a lone buffer stands at its input port, so that the long wire across the tile is driven
  # and meets no gate at its far end (antenna rule)
  set point [port_point [expr {$source eq $net ? $input : $output}]]
  set tail [add_cell $buffer "feed_[plain [$output getName]]" $point]
  [$tail findITerm A] connect $source
  [$tail findITerm X] connect $driven
  incr feedthroughs
}
puts "scan: $feedthroughs feedthroughs buffered"

# scan flops in a serpentine of horizontal bands, south to north
set band [expr {round($::env(SCAN_BAND) * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match $::env(SCAN_FLOP_PATTERN) [[$inst getMaster] getName]]} {
    continue
  }
  lassign [center [$inst getBBox]] x y
  set row [expr {($y - [$core yMin]) / $band}]
  lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set flops [lmap flop $flops {lindex $flop 2}]

set chains 0
while {[$block findBTerm "west_scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0 || [llength $flops] < $chains} {
  utl::error FLW 910 "no scan chains to stitch"
}

set clock_net [[$block findBTerm $::env(SCAN_CLOCK)] getNet]
set latch [$db findMaster $::env(SCAN_LOCKUP)]
set tie [$db findMaster $::env(SCAN_TIE_HIGH)]
set count [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set members [lrange $flops $first $last]

  # each chain starts at the end nearer its input pin
  set scan_in [$block findBTerm "west_scan_in\[$chain\]"]
  lassign [port_point $scan_in] pin_x pin_y
  set distances {}
  foreach inst [list [lindex $members 0] [lindex $members end]] {
    lassign [center [$inst getBBox]] x y
    lappend distances [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  }
  if {[lindex $distances 1] < [lindex $distances 0]} {
    set members [lreverse $members]
  }

  # input buffer at the pin
  set head [add_cell $buffer "scan_in_buffer_$chain" [list $pin_x $pin_y]]
  [$head findITerm A] connect [$scan_in getNet]
  set previous [add_net "scan_in_$chain"]
  [$head findITerm X] connect $previous

  # shift path through the members
  set link 0
  foreach inst $members {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [add_net "scan_link_${chain}_$link"]
      $output connect $previous
    }
    incr link
  }

  # lockup latch beside the last flop, open while the clock is low, so that it holds the
  # last bit through the high phase against a late clock in the next tile
  set point [center [[lindex $members end] getBBox]]
  set lockup [add_cell $latch "scan_lockup_$chain" $point]
  [$lockup findITerm D] connect $previous
  [$lockup findITerm GATE_N] connect $clock_net
  set high [add_cell $tie "scan_lockup_tie_$chain" $point]
  set high_net [add_net "scan_lockup_high_$chain"]
  [$high findITerm L_HI] connect $high_net
  [$lockup findITerm RESET_B] connect $high_net
  set latched [add_net "scan_out_$chain"]
  [$lockup findITerm Q] connect $latched

  # the port's own buffer takes the latch; the constant behind it goes
  set scan_out [$block findBTerm "east_scan_out\[$chain\]"]
  set net [$scan_out getNet]
  set tail NULL
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      utl::error FLW 911 "[$scan_out getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match $::env(SCAN_TIE_LOW) $master]} {
      odb::dbInst_destroy $driver
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
      break
    }
    if {![string match $::env(PORT_BUFFER_PATTERN) $master]} {
      utl::error FLW 912 "[$scan_out getName] is driven by [$driver getName], not by a buffer or a tie cell"
    }
    set driven $net
    set net [[$driver findITerm A] getNet]
    if {$tail eq "NULL"} {
      set tail $driver
      [$tail findITerm A] disconnect
    } else {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $driven
    }
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      break
    }
  }
  if {$tail eq "NULL"} {
    set tail [add_cell $buffer "scan_out_buffer_$chain" [port_point $scan_out]]
    [$tail findITerm X] connect [$scan_out getNet]
  }
  [$tail findITerm A] connect $latched
  puts "scan: chain $chain has [llength $members] flops"
}
