proc site_of {name} {
  if {[regexp {^(u_tile_\d+)/} $name -> tile]} {
    return $tile
  }
  return top
}

proc nominal_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {abs($late) > 1e6 || abs($early) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($late + $early) / 2}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc worst_end {args} {
  lindex [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] 0
}

proc end_line {end} {
  format "slack %+.4f from %s to %s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

set sites {top u_tile_0 u_tile_1 u_tile_2 u_tile_3}
set report [open $::env(FLAT_REPORT) w]
set mode $::env(MODE)
set corner $::env(FLAT_CORNER)
puts $report "flat timing of vsc_top, mode $mode, corner $corner"
puts $report ""

# libraries
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
  puts $report "library: $lib"
}

# netlists, the tiles as logic
foreach netlist [list $::env(FLAT_TILE_NETLIST) $::env(FLAT_TOP_NETLIST)] {
  read_verilog $netlist
  puts $report [format "netlist: %s (%s)" $netlist [clock format [file mtime $netlist] -format {%Y-%m-%d %H:%M}]]
}
link_design -hier vsc_top

# parasitics
read_spef $::env(FLAT_TOP_SPEF)
puts $report "parasitics: top $::env(FLAT_TOP_SPEF)"
foreach {instance spef} $::env(FLAT_TILE_SPEFS) {
  read_spef -path $instance $spef
  puts $report "parasitics: $instance $spef"
}

# constraints
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
puts $report "constraints: $::env(FLAT_SDC) with MODE=$mode"
puts $report ""

# annotation
# a driver without parasitics passes only if it drives no net or a net with no load, such as the
# unused inverted outputs of the flops
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set unannotated 0
set partial 0
set unconnected 0
set unloaded 0
set missing {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated]} {
    set section none
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section part
  } elseif {$section eq "none" && [string trim $line] ne ""} {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} {
      # an input port whose net has no load, such as ahb_htrans[0], which an extraction may leave out
      set net [get_nets -quiet [string trim $line]]
      if {[get_ports -quiet [string trim $line]] ne "" && $net ne ""
          && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
          && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
        incr unloaded
      } else {
        lappend missing [string trim $line]
      }
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      incr unconnected
    } elseif {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      incr unloaded
    } else {
      lappend missing [get_full_name $pin]
    }
  }
}
if {$section eq ""} {
  error "annotation report not understood"
}
puts $report [format "annotation: unannotated drivers %d, unconnected %d, without load %d, missing %d, partial %d" \
  $unannotated $unconnected $unloaded [llength $missing] $partial]
if {[llength $missing] || $partial} {
  foreach name [lrange $missing 0 19] {
    puts $report "annotation: no parasitics at $name"
  }
  close $report
  puts "flat timing: [llength $missing] drivers without parasitics, $partial in part"
  exit 1
}
puts $report ""

# worst paths
foreach {side label} {max setup min hold} {
  set end [worst_end -path_delay $side]
  if {$end eq ""} {
    error "no $label path found"
  }
  puts $report "$label: [end_line $end]"
}
foreach side {max min} {
  with_output_to_variable paths {report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -digits 3}
  puts $report $paths
}

# the worst paths through the cells that FLAT_THROUGH names (instance patterns, such as those
# of an ECO): paths that leave one of their outputs, and paths that end at one of their
# inputs other than a clock pin
if {[info exists ::env(FLAT_THROUGH)] && $::env(FLAT_THROUGH) ne ""} {
  set cells [get_cells $::env(FLAT_THROUGH)]
  if {$cells eq ""} {
    error "no cell matches FLAT_THROUGH"
  }
  set outputs [get_pins -of_objects $cells -filter "direction == output"]
  set inputs {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      lappend inputs $pin
    }
  }
  foreach {side label} {max setup min hold} {
    set paths [concat [find_timing_paths -path_delay $side -through $outputs -group_path_count 1] \
                 [find_timing_paths -path_delay $side -to $inputs -group_path_count 1]]
    set worst ""
    foreach path $paths {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      error "no $label path through FLAT_THROUGH"
    }
    puts $report [format "through: %s slack %.3f from %s to %s, %d cells" $label [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] [llength $cells]]
  }
}

# registers by clock
set clk_registers [llength [all_registers -clock clk]]
set hclk_registers [llength [all_registers -clock hclk]]
set registers_total [llength [all_registers]]

# spare flops of release 1.2 are held with their clock tied low, and are counted apart
set clocked {}
foreach register [concat [all_registers -clock clk] [all_registers -clock hclk]] {
  dict set clocked [get_full_name $register] 1
}
set tied_spares 0
foreach register [all_registers] {
  set name [get_full_name $register]
  if {[dict exists $clocked $name] || ![string match spare_* [lindex [split $name /] end]]} {
    continue
  }
  set clock_net [get_nets -of_objects [get_pins $name/CLK]]
  set drivers [get_pins -of_objects $clock_net -filter "direction == output"]
  if {[llength $drivers] == 1 && [get_property [get_cells -of_objects $drivers] ref_name] eq "sg13g2_tielo"} {
    incr tied_spares
  }
}
puts $report [format "registers: %d, clk %d, hclk %d, no clock %d" $registers_total $clk_registers $hclk_registers \
  [expr {$registers_total - $clk_registers - $hclk_registers - $tied_spares}]]
puts $report "spare flops with their clock tied low: $tied_spares"

# clock arrivals at the flops and srams of clk
# a sink's arrival is the mean of its early and late arrival, so the derate is left out as in the budget
set registers [open $::env(FLAT_REGISTERS) w]
set flops {}
set srams {}
set sinks {}
set arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  set arrival [nominal_arrival $pin]
  dict set arrivals [get_full_name $cell] $arrival
  dict lappend sinks [site_of $name] $arrival
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    dict set srams [get_full_name $cell] [list $name $arrival]
  } else {
    dict lappend flops [site_of $name] [list $name $arrival]
  }
}
set all_sinks {}
set means {}
foreach site $sites {
  if {![dict exists $flops $site]} {
    error "no flop of clk in $site"
  }
  set times [lmap sink [dict get $flops $site] {lindex $sink 1}]
  set site_mean [mean $times]
  dict set means $site $site_mean
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $report [format "clock: %s flops %d min %.3f mean %.3f max %.3f from mean %+.3f %+.3f" $site \
    [llength $times] $low $site_mean $high [expr {$low - $site_mean}] [expr {$high - $site_mean}]]
  set times [dict get $sinks $site]
  puts $report [format "insertion: %s sinks %d min %.3f mean %.3f max %.3f" $site [llength $times] \
    [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
  foreach sink [dict get $flops $site] {
    lassign $sink name arrival
    puts $registers [format "%s %s %.4f %+.4f" $site $name $arrival [expr {$arrival - $site_mean}]]
    lappend all_sinks $sink
  }
}
close $registers
set site_means [dict values $means]
puts $report [format "clock: site means window %.3f" \
  [expr {[tcl::mathfunc::max {*}$site_means] - [tcl::mathfunc::min {*}$site_means]}]]

dict for {sram sink} $srams {
  lappend all_sinks $sink
}
set ordered [lsort -real -index 1 $all_sinks]
lassign [lindex $ordered 0] first_pin first_arrival
lassign [lindex $ordered end] last_pin last_arrival
puts $report [format "clock: insertion %.3f at %s" $last_arrival $last_pin]
puts $report [format "clock: skew %.3f from %s to %s" [expr {$last_arrival - $first_arrival}] $first_pin $last_pin]
set late [lmap sink $all_sinks {get_property [get_pins [lindex $sink 0]] arrival_max_rise}]
puts $report [format "clock: insertion late %.3f" [tcl::mathfunc::max {*}$late]]

# sram lead over the flops that take its read data
dict for {sram sink} $srams {
  set readers {}
  foreach output [get_pins -of_objects [get_cells $sram] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_full_name [get_cells -of_objects $load]]
      if {[dict exists $arrivals $cell] && ![dict exists $srams $cell]} {
        dict set readers $cell [dict get $arrivals $cell]
      }
    }
  }
  if {![dict size $readers]} {
    error "no read register found for $sram"
  }
  puts $report [format "lead: %s %s registers %d lead %.3f" [site_of $sram] $sram [dict size $readers] \
    [expr {[mean [dict values $readers]] - [lindex $sink 1]}]]
}

# hclk reaches the top region only
set times {}
foreach pin [all_registers -clock hclk -edge_triggered -clock_pins] {
  if {[site_of [get_full_name $pin]] ne "top"} {
    error "hclk reaches [get_full_name $pin]"
  }
  lappend times [nominal_arrival $pin]
}
puts $report [format "hclk: top flops %d min %.3f mean %.3f max %.3f" [llength $times] \
  [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
puts $report ""

# paths between sites
set cells {}
foreach cell [all_registers] {
  dict lappend cells [site_of [get_full_name $cell]] $cell
}
set worst {}
foreach from $sites {
  foreach to $sites {
    if {$from eq $to} {
      continue
    }
    foreach {side label} {max setup min hold} {
      set end [worst_end -from [dict get $cells $from] -to [dict get $cells $to] -path_delay $side]
      if {$end eq ""} {
        puts $report "cross: $label $from $to none"
        continue
      }
      puts $report "cross: $label $from $to [end_line $end]"
      if {![dict exists $worst $label] || [get_property $end slack] < [get_property [dict get $worst $label] slack]} {
        dict set worst $label $end
      }
    }
  }
}
foreach {side label} {max setup min hold} {
  set end [dict get $worst $label]
  with_output_to_variable paths {report_checks -path_delay $side -from [get_property $end startpoint] \
    -to [get_property $end endpoint] -format full_clock_expanded -digits 3}
  puts $report "\nworst $label between sites"
  puts $report $paths
}

puts $report "flat timing: done"
close $report
