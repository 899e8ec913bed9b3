# ECO 3's hook before the incremental global route: laypnr keeps the nets whose pins changed
# (eco3_route_nets, set by flow/scripts/eco3.tcl) to the layers ECO3_LAYERS in both routers.
# A kept wire outside that range would be routed anew
set_net_routing -layers $::env(ECO3_LAYERS) $eco3_route_nets
puts "eco3: [llength $eco3_route_nets] nets kept to $::env(ECO3_LAYERS)"
