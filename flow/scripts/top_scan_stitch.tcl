set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buffer [$db findMaster $::env(SCAN_BUFFER)]
set latch [$db findMaster $::env(SCAN_LOCKUP)]
set tie [$db findMaster $::env(SCAN_TIE_HIGH)]
set gate [$db findMaster $::env(SCAN_OUTPUT_GATE)]

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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

proc avoided {inst} {
  foreach pattern $::env(SCAN_END_AVOID) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock port behind a clock pin, through buffers, inverters and the kit's clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set inst [$source getInst]
    if {[string match $::env(SCAN_CLOCK_GATE_PATTERN) [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [lmap input [$inst getITerms] {
      if {![$input isInputSignal]} continue
      set input
    }]
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# the tie cell behind a port goes, with the buffers that carry it, as far back as nothing
# else reads them
proc drop_constant {net} {
  set source [driver $net]
  if {$source eq "NULL"} {
    return
  }
  set inst [$source getInst]
  set master [[$inst getMaster] getName]
  $source disconnect
  set upstream NULL
  if {[string match $::env(PORT_BUFFER_PATTERN) $master]} {
    set upstream [[$inst findITerm A] getNet]
  } elseif {![string match $::env(SCAN_TIE_LOW) $master]} {
    utl::error FLW 921 "[$inst getName] ($master) drives a scan output, not a constant"
  }
  odb::dbInst_destroy $inst
  if {$upstream ne "NULL" && [llength [$upstream getBTerms]] == 0 && [llength [$upstream getITerms]] == 1} {
    drop_constant $upstream
    odb::dbNet_destroy $upstream
  }
}

# chains by clock, in the order of their ports
set domains {}
foreach {chain clock} $::env(SCAN_CHAINS) {
  dict lappend domains $clock $chain
}

# scan flops by clock, in a serpentine of horizontal bands, south to north
set band [expr {round($::env(SCAN_BAND) * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match $::env(SCAN_FLOP_PATTERN) [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    utl::error FLW 920 "[$inst getName] is clocked from '$clock', which has no chain"
  }
  lassign [center [$inst getBBox]] x y
  set row [expr {($y - [$core yMin]) / $band}]
  dict lappend flops $clock [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}

# the output gates take scan mode through a buffer of their own, since the port's net would
# pass the library's fanout limit and repair leaves nets under case analysis alone
set scan_mode_port [$block findBTerm scan_mode]
set scan_mode_buffer [add_cell $buffer scan_mode_buffer [center [$scan_mode_port getBBox]]]
[$scan_mode_buffer findITerm A] connect [$scan_mode_port getNet]
set scan_mode [add_net scan_mode_gates]
[$scan_mode_buffer findITerm X] connect $scan_mode

dict for {clock chains} $domains {
  if {![dict exists $flops $clock]} {
    utl::error FLW 922 "no scan flops on $clock"
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $clock]]]
  set ordered [lmap flop $ordered {lindex $flop 2}]
  set count [llength $ordered]
  set clock_net [[$block findBTerm $clock] getNet]

  for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    set first [expr {$index * $count / [llength $chains]}]
    set last [expr {($index + 1) * $count / [llength $chains] - 1}]
    set members [lrange $ordered $first $last]

    # each chain starts at the end nearer its input pin
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set pin [center [$scan_in getBBox]]
    lassign $pin pin_x pin_y
    set distances {}
    foreach inst [list [lindex $members 0] [lindex $members end]] {
      lassign [center [$inst getBBox]] x y
      lappend distances [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    }
    if {[lindex $distances 1] < [lindex $distances 0]} {
      set members [lreverse $members]
    }

    # a synchronizer stage may not end a chain, where the lockup latch would be a second
    # reader of it; the last flop that is no such stage moves to the end instead
    set end [llength $members]
    while {$end > 0 && [avoided [lindex $members [expr {$end - 1}]]]} {
      incr end -1
    }
    if {$end == 0} {
      utl::error FLW 923 "chain $chain has only synchronizer stages"
    }
    if {$end < [llength $members]} {
      set moved [lindex $members [expr {$end - 1}]]
      set members [lreplace $members [expr {$end - 1}] [expr {$end - 1}]]
      lappend members $moved
    }

    # input buffer at the pin
    set head [add_cell $buffer "scan_in_buffer_$chain" $pin]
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

    # lockup latch beside the last flop, open while its clock is low, as at the tile's chain ends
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

    # the pin shows the chain in scan mode alone, like the chains through the tiles
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$scan_out getNet]
    drop_constant $out_net
    set tail [add_cell $gate "scan_out_gate_$chain" [center [$scan_out getBBox]]]
    [$tail findITerm A] connect $scan_mode
    [$tail findITerm B] connect $latched
    [$tail findITerm X] connect $out_net

    puts "scan: chain $chain on $clock has [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
  }
}
