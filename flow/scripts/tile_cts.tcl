# port budgets count from the mean arrival once the tree stands, so the constraints are read again
set ::clock_tree_built 1
source $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]

# scan enable stays free in the flow, so that the shift paths get hold repair as well
unset_case_analysis [get_ports west_scan_en]

source [file join [file dirname [info script]] sram_clock_lead.tcl]

estimate_parasitics -placement
repair_timing_helper

# station ports carry about 0.4 ns of hold delay, where the repair may stop short rather than
# spend setup; hold is then bought first and setup won back
if {[sta::worst_slack -min] < 0.0} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations -match_cell_footprint
  repair_timing -setup -setup_margin 0 -match_cell_footprint
}
source [file join [file dirname [info script]] hold_tree.tcl]
legalize_around_tree
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
