# laypnr's repair on extracted wires, after the detailed route: the long Metal5 runs across the
# tile's stack read slower once extracted than global routing foretold
# sign-off's extractor reads the long channel wires slower than this one; late data is
# derated for the repair alone
if {[info exists ::env(ROUTED_LATE_DERATE)]} {
  set_timing_derate -late -data $::env(ROUTED_LATE_DERATE)
}
# limits of slew and capacitance kept in hand, where a level asks for it
set design_args {}
if {[info exists ::env(ROUTED_DESIGN_ARGS)]} {
  set design_args $::env(ROUTED_DESIGN_ARGS)
}
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -design_args $design_args \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN)
