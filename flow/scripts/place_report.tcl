set report $::env(REPORTS_DIR)/3_place_timing.rpt
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]

# setup over every endpoint, worst at the slow corner
report_wns > $report
report_tns >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $report

# hold into the srams at each corner
foreach corner {slow fast} {
  set path [find_timing_paths -path_delay min -to $sram_inputs -scenes $corner -group_path_count 1]
  set slack [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "none"}]
  puts "timing: worst hold into the srams at $corner $slack"
  set file [open $report a]
  puts $file "sram input hold $corner $slack"
  close $file
  report_checks -path_delay min -to $sram_inputs -scenes $corner -group_path_count 5 -format end >> $report
}
puts "timing: [exec grep -E {^(wns|tns)} $report | tr \\n { }]"
