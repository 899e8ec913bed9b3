# port budgets count from the mean arrival once the tree stands, so the constraints are read again
set ::clock_tree_built 1
source $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]

# scan enable stays free in the flow, so that the shift paths get hold repair as well
unset_case_analysis [get_ports scan_en]
# its setup is judged at the shift period by sign-off, and at the functional period here it
# only sends the repair after paths that never run at that speed
set_false_path -setup -from [get_ports scan_en]

# ports under case analysis got no buffer at placement
foreach port [get_ports {scan_en scan_out*}] {
  set name [string map {[ _ ] {}} [get_full_name $port]]
  insert_buffer -net [get_nets -of_objects $port] -buffer_cell $::env(SCAN_PORT_BUFFER) \
    -buffer_name port_buffer_$name -net_name port_net_$name
}

source [file join [file dirname [info script]] top_site_trim.tcl]
source [file join [file dirname [info script]] top_gate_trim.tcl]
source [file join [file dirname [info script]] sram_clock_lead.tcl]
source [file join [file dirname [info script]] top_sram_leaf.tcl]

estimate_parasitics -placement
repair_timing_helper
source [file join [file dirname [info script]] hold_tree.tcl]
legalize_around_tree
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
source [file join [file dirname [info script]] top_clock_report.tcl]
