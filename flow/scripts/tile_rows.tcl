source [file join [file dirname [info script]] rows.tcl]

# the corridors beside the stack hold no rows, so no rails or grid vias stand in their wires
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(PLAN_CORRIDOR) corridor_west corridor_east
set west_x [expr {[$core xMin] + round($corridor_west * $dbu)}]
set east_x [expr {[$core xMax] - round($corridor_east * $dbu)}]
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
  if {[$box yMin] < $stack_bottom || ([$box xMin] >= $west_x && [$box xMax] <= $east_x)} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set first [expr {max($x, $west_x)}]
  set first [expr {$x + int(ceil(double($first - $x) / $spacing)) * $spacing}]
  set last [expr {min([$box xMax], $east_x)}]
  set sites [expr {($last - $first) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $first $y $orient HORIZONTAL $sites $spacing
  }
  incr cut
}
puts "rows: $cut rows cut at the corridors"
