# port budgets count from the mean arrival once the tree stands, so the constraints are read again
set ::clock_tree_built 1
source $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]

# scan enable stays free in the flow, so that the shift paths get hold repair as well
unset_case_analysis [get_ports west_scan_en]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
