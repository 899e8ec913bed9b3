# The tree builder delays each gated tree by a chain of single buffers behind its gate, so
# that paths into the later main tree keep their hold. It delays them too far:
# at the slow corner the gated registers end up to 0.25 ns after the region's mean here,
# and 0.35 ns once routed. Buffers are taken out of each chain while that brings the gated
# registers' mean closer to the region's. Nothing is moved, and the hold repair that
# follows sees the trimmed trees.
set block [ord::get_db_block]
set gate_master $::env(CLOCK_GATE_CELL)

proc clock_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# register clock pins below a net, through the tree's buffers and inverters
proc gated_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      set output [$inst findITerm Y]
    }
    if {[string match clkbuf_* [$inst getName]] && $output ne "NULL"} {
      lappend pins {*}[gated_clock_pins [$output getNet]]
    } else {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# buffers in series right behind the gate, each with its own delay
proc gate_chain {net} {
  set chain {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set output [$inst findITerm X]
    if {![string match clkbuf_* [$inst getName]] || $output eq "NULL"} {
      break
    }
    lappend chain $inst
    set net [$output getNet]
  }
  return $chain
}

proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

estimate_parasitics -placement
set flops [get_cells -filter "ref_name !~ RM_IHPSG13_* && ref_name != vsc_tile" [all_registers -clock clk -edge_triggered]]
set region_pins [get_pins -of_objects $flops -filter "is_clock"]

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $gate_master} {
    lappend gates $inst
  }
}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL" || [llength [gated_clock_pins $gated]] == 0} {
    continue
  }
  set removed 0
  while {1} {
    set offset [expr {[clock_mean [gated_clock_pins $gated]] - [clock_mean $region_pins]}]
    set best ""
    set best_left [expr {abs($offset)}]
    foreach inst [gate_chain $gated] {
      set delay [expr {[get_property [get_pins [$inst getName]/X] arrival_max_rise] \
        - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
      if {abs($offset - $delay) < $best_left} {
        set best $inst
        set best_left [expr {abs($offset - $delay)}]
      }
    }
    if {$best eq ""} {
      break
    }
    bypass_buffer $best
    incr removed
    estimate_parasitics -placement
  }
  puts [format "clock: gate %s, %d registers %+.3f ns from the region's mean, %d chain buffers taken out" \
    [$gate getName] [llength [gated_clock_pins $gated]] $offset $removed]
}
