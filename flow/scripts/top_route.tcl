# the channel between the parking srams is the tightest place, and its wires run on the lower
# layers, so those keep more tracks than elsewhere in the flow
set_global_routing_layer_adjustment Metal2 $::env(METAL2_ADJUSTMENT)
set_global_routing_layer_adjustment Metal3 $::env(METAL3_ADJUSTMENT)
set_global_routing_layer_adjustment Metal4 $::env(METAL4_ADJUSTMENT)

source [file join [file dirname [info script]] top_antennas.tcl]
