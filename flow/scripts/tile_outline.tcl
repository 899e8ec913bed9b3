source [file join [file dirname [info script]] netlist_area.tcl]

# sram stack: pairs face their pins across a channel and stand back to back
set sram [[lindex $macros 0] getMaster]
set count [llength $macros]
set pairs [expr {$count / 2}]
set sram_w [expr {double([$sram getWidth]) / $dbu}]
set sram_h [expr {double([$sram getHeight]) / $dbu}]
set sram_area [expr {$count * $sram_w * $sram_h}]
set stack_h [expr {$count * $sram_h + [tcl::mathop::+ {*}$::env(PLAN_CHANNEL)] + ($pairs - 1) * $::env(PLAN_GAP)}]

# outline: the stack between two routing corridors fixes the width, the utilization target the
# height, and everything but the channels' logic lies in the southern part
lassign $::env(PLAN_MARGIN) margin_x margin_y
lassign $::env(PLAN_CORRIDOR) corridor_west corridor_east
set core_w [expr {$corridor_west + $sram_w + $corridor_east}]
set core_w [expr {int(ceil($core_w * $dbu / $site_w)) * $site_w}]
set core_h [expr {($placed / $::env(PLAN_UTILIZATION) + $sram_area) * $dbu / $core_w}]
set core_h [expr {max($core_h, $stack_h + $::env(PLAN_SOUTH_MIN))}]
set core_h [expr {int(ceil($core_h * $dbu / $row_h)) * $row_h}]
set core_w [expr {double($core_w) / $dbu}]
set core_h [expr {double($core_h) / $dbu}]
set south_h [expr {$core_h - $stack_h}]
set utilization [expr {$placed / ($core_w * $core_h - $sram_area)}]

puts [format "outline: %d srams of %.2f x %.2f um, stack %.2f um tall, corridors %.2f and %.2f um" $count $sram_w \
  $sram_h $stack_h $corridor_west $corridor_east]
puts [format "outline: core %.2f x %.2f um, southern part %.2f um, utilization %.3f" \
  $core_w $core_h $south_h $utilization]

set die_w [expr {$core_w + 2 * $margin_x}]
set die_h [expr {$core_h + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]
puts [format "outline: die %.2f x %.2f um, %.0f um2" $die_w $die_h [expr {$die_w * $die_h}]]
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
