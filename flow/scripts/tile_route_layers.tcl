# the channels between sram pairs open west to the logic column and east to the corridor, and
# every wire of their registers leaves on Metal3 or Metal5 through those mouths: both layers
# keep most of their tracks
set_global_routing_layer_adjustment Metal2 $::env(METAL2_ADJUSTMENT)
set_global_routing_layer_adjustment Metal3 $::env(CHANNEL_ADJUSTMENT)
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 $::env(CHANNEL_ADJUSTMENT)

# the corridor holds no cells, so Metal2 keeps most of its tracks there
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set stack_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set stack_bottom [expr {min($stack_bottom, [[$inst getBBox] yMin])}]
  }
}
set corridor [list [expr {double([$core xMax]) / $dbu - $::env(PLAN_CORRIDOR)}] [expr {double($stack_bottom) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
set_global_routing_region_adjustment $corridor -layer Metal2 -adjustment $::env(CORRIDOR_ADJUSTMENT)
