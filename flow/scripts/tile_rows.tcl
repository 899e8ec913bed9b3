source [file join [file dirname [info script]] rows.tcl]

# the corridor east of the stack holds no rows, so no rails or grid vias stand in its wires
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set corridor_x [expr {[$core xMax] - round($::env(PLAN_CORRIDOR) * $dbu)}]
set stack_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set stack_bottom [expr {min($stack_bottom, [[$inst getBBox] yMin])}]
  }
}
set stack_bottom [expr {$stack_bottom - round($halo_y * $dbu)}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $stack_bottom || [$box xMax] <= $corridor_x} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($corridor_x - $x) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
  }
  incr cut
}
puts "rows: $cut rows cut at the corridor"
