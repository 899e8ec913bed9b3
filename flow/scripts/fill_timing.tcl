proc path_line {kind rank path} {
  format "%s %d slack %+.4f from %s to %s" $kind $rank [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# the nets of a path's data part, from start to end
proc path_nets {path} {
  set nets {}
  foreach point [get_property $path points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {$net ni {"" NULL} && [get_full_name $net] ni $nets} {
      lappend nets [get_full_name $net]
    }
  }
  return $nets
}

set mode $::env(MODE)
set report [open $::env(FILL_REPORT).part w]
puts $report "fill timing of $::env(FILL_LEVEL), mode $mode, corner $::env(FILL_CORNER), $::env(FILL_CASE)"

# libraries and layout
foreach lib $::env(FILL_LIBS) {
  read_liberty $lib
  puts $report "library: $lib"
}
foreach lef $::env(FILL_LEFS) {
  read_lef $lef
}
read_def $::env(FILL_DEF)
puts $report "layout: $::env(FILL_DEF)"
read_spef $::env(FILL_SPEF)
puts $report "parasitics: $::env(FILL_SPEF)"

# constraints as at sign-off: the tree is built, clocks propagate, on-chip variation with
# recovery, removal and clock gating checks
set ::clock_tree_built 1
read_sdc $::env(FILL_SDC)
puts $report "constraints: $::env(FILL_SDC) with MODE=$mode"
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The mean arrival that the constraints ask for leaves each net's reduced model behind, so the
# parasitics are read again once the constraints stand.
read_spef $::env(FILL_SPEF)

# annotation
# a driver without parasitics passes only if its net is missing or has no load, such as the
# unused inverted outputs of the flops and the unread input ahb_htrans[0]
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set missing {}
set unloaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $name -> count partial]} {
    set section [expr {$partial eq "" ? "none" : "part"}]
    continue
  }
  if {$section eq "" || $name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    lappend missing $name
    continue
  }
  if {$net in {"" NULL}} {
    set loads 0
  } else {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$section eq "part" || $loads > 0} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
if {$section eq ""} {
  utl::error FLW 961 "annotation report not understood"
}
puts $report "annotation: without load $unloaded, missing [llength $missing]"
if {[llength $missing]} {
  puts $report "annotation: no parasitics at [lrange $missing 0 9]"
  close $report
  utl::error FLW 962 "[llength $missing] drivers without parasitics"
}

# worst slack and the ten worst paths, by endpoint, over every check
foreach {side label} {max setup min hold} {
  puts $report [format "worst %s %+.4f" $label [sta::worst_slack -$side]]
  set paths [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  set paths [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
  }}} $paths]
  if {[llength $paths] < 10} {
    utl::error FLW 963 "fewer than ten $label paths"
  }
  set rank 0
  foreach path [lrange $paths 0 9] {
    puts $report [path_line $label [incr rank] $path]
    puts $report "nets: [join [path_nets $path]]"
  }
}

# every endpoint, for the comparison between the cases
set ends [open $::env(FILL_ENDS) w]
foreach {side label} {max setup min hold} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    puts $ends [format "%s %.5f %s %s" $label [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
}
close $ends

report_checks -path_delay max -format full_clock_expanded -digits 4 > $::env(FILL_REPORT).setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 4 > $::env(FILL_REPORT).hold.rpt

puts $report "fill timing: done"
close $report
file rename -force $::env(FILL_REPORT).part $::env(FILL_REPORT)
