# ECO 2's hook before the incremental global route: laypnr keeps the nets whose pins changed
# (eco2_route_nets, set by flow/scripts/eco2.tcl) to the layers ECO2_LAYERS in both routers.
# A kept wire outside that range would be routed anew
set_net_routing -layers $::env(ECO2_LAYERS) $eco2_route_nets
puts "eco2: [llength $eco2_route_nets] nets kept to $::env(ECO2_LAYERS)"
