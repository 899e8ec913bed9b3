# laypnr's repair on extracted wires, after the detailed route: the long Metal5 runs across the
# tile's stack read slower once extracted than global routing foretold
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN)
