# the channels between sram pairs open only to the west, so every wire of their registers
# leaves on Metal3 or Metal5 through that mouth: both layers keep most of their tracks
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 $::env(CHANNEL_ADJUSTMENT)
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 $::env(CHANNEL_ADJUSTMENT)
