# the channels between sram pairs open at both ends into the corridors, and every wire of their
# registers leaves on Metal3 or Metal5 through those mouths: both layers keep most of their tracks
set_global_routing_layer_adjustment Metal2 $::env(METAL2_ADJUSTMENT)
set_global_routing_layer_adjustment Metal3 $::env(CHANNEL_ADJUSTMENT)
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 $::env(CHANNEL_ADJUSTMENT)

# the corridors hold no cells, so Metal2 keeps most of its tracks there
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set stack_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set stack_bottom [expr {min($stack_bottom, [[$inst getBBox] yMin])}]
  }
}
lassign $::env(PLAN_CORRIDOR) corridor_west corridor_east
set x_min [expr {double([$core xMin]) / $dbu}]
set x_max [expr {double([$core xMax]) / $dbu}]
set y_min [expr {double($stack_bottom) / $dbu}]
set y_max [expr {double([$core yMax]) / $dbu}]
set_global_routing_region_adjustment [list $x_min $y_min [expr {$x_min + $corridor_west}] $y_max] \
  -layer Metal2 -adjustment $::env(CORRIDOR_ADJUSTMENT)
set_global_routing_region_adjustment [list [expr {$x_max - $corridor_east}] $y_min $x_max $y_max] \
  -layer Metal2 -adjustment $::env(CORRIDOR_ADJUSTMENT)
