# laypnr's repair on extracted wires, after the detailed route: the long Metal5 runs across the
# tile's stack read slower once extracted than global routing foretold
# leaves whose registers were spread apart after the tree was built get sharper edges
if {[info exists ::env(ROUTED_CLOCK_SLEW)]} {
  repair_clock_tree -max_slew $::env(ROUTED_CLOCK_SLEW) -extract_args [list -ext_model_file $::env(RCX_RULES)]
}

repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN)
