set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_w [$site getWidth]
set row_h [$site getHeight]
set scan_master [$db findMaster $::env(SCAN_FLOP)]
set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]

# netlist area, every flop counted at the scan flop's size
set cell_area 0.0
set flops 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match $::env(SCAN_SWAP_PATTERN) [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
    incr flops
  } else {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set placed [expr {$cell_area * $::env(PLAN_GROWTH)}]
puts [format "outline: %d cells, %d flops, cell area %.0f um2 with scan flops, %.0f um2 placed" \
  [llength [$block getInsts]] $flops $cell_area $placed]
