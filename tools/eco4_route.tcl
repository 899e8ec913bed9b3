# ECO 4's hook before the incremental global route: laypnr keeps the nets whose pins changed
# (eco4_route_nets, set by flow/scripts/eco4.tcl) to the layers ECO4_LAYERS in both routers.
# A kept wire outside that range would be routed anew
set_net_routing -layers $::env(ECO4_LAYERS) $eco4_route_nets
puts "eco4: [llength $eco4_route_nets] nets kept to $::env(ECO4_LAYERS)"
