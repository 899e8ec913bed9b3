define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(RC_DB)
read_sdc $::env(RC_SDC)

# estimate from RC_LAYER_TCL, or sign-off's SPEF per corner
if {[info exists ::env(RC_LAYER_TCL)]} {
  source $::env(RC_LAYER_TCL)
  if {[catch {estimate_parasitics -global_routing} message]} {
    # the final database may hold no global routes
    puts "rc_compare: $message, routing globally again"
    global_route
    estimate_parasitics -global_routing
  }
} else {
  read_spef -corner slow $::env(RC_SLOW_SPEF)
  read_spef -corner fast $::env(RC_FAST_SPEF)
}

# summary per check
foreach {check corner} {max slow min fast} {
  puts [format "rc_compare %s %s wns %.3f tns %.3f failing %d" $check $corner \
    [worst_slack -$check] [total_negative_slack -$check] [sta::endpoint_violation_count $check]]
  report_checks -path_delay $check -corner $corner -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
}
