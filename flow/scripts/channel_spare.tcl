# the channel rows outside the pin strips and the select bands are kept free through global
# placement, so that no logic from the southern part settles between the srams; they open
# again afterwards for the buffers of the sram inputs
set block [ord::get_db_block]
set core [$block getCoreArea]
set fenced {}
foreach region [$block getRegions] {
  lappend fenced [lindex [$region getBoundaries] 0]
}
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend edges [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }
}
set spare 0
foreach edge [lsort -integer -index 0 $edges] {
  lassign $edge bottom top x_min x_max
  foreach other $edges {
    lassign $other other_bottom other_top
    if {$other_top < $bottom && $bottom - $other_top < round(2 * [tcl::mathfunc::max {*}$::env(PLAN_CHANNEL)] * [$block getDbUnitsPerMicron])} {
      set free [list [list $other_top $bottom]]
      foreach box $fenced {
        if {[$box xMin] >= $x_max || [$box xMax] <= $x_min} {
          continue
        }
        set cut {}
        foreach span $free {
          lassign $span low high
          if {[$box yMax] <= $low || [$box yMin] >= $high} {
            lappend cut $span
            continue
          }
          if {[$box yMin] > $low} {
            lappend cut [list $low [$box yMin]]
          }
          if {[$box yMax] < $high} {
            lappend cut [list [$box yMax] $high]
          }
        }
        set free $cut
      }
      foreach span $free {
        lassign $span low high
        set blockage [odb::dbBlockage_create $block $x_min $low $x_max $high]
        incr spare
      }
    }
  }
}
puts "macros: $spare spare bands of the channels blocked through global placement"
