# the hand-off views read back in a fresh session of one corner: the top's netlist with its
# parasitics at the corner's RC and the tile by its LEF and Liberty alone, then the top's own
# LEF and Liberty, after the design is linked so that they do not stand in for its netlist
set views $::env(VIEW_DIR)
read_lef $::env(VIEW_TECH_LEF)
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_lef $views/vsc_tile/vsc_tile.lef
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_liberty $views/vsc_tile/vsc_tile_$::env(VIEW_CORNER).lib

read_verilog $views/vsc_top/vsc_top.v
link_design vsc_top
read_spef $views/vsc_top/vsc_top_$::env(VIEW_RC).spef
read_sdc $views/vsc_top/vsc_top_$::env(MODE).sdc
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
puts [format "views: %s %s setup %.3f hold %.3f" $::env(MODE) $::env(VIEW_CORNER) [sta::worst_slack -max] [sta::worst_slack -min]]

# the top's own views
read_lef $views/vsc_top/vsc_top.lef
read_liberty $views/vsc_top/vsc_top_$::env(VIEW_CORNER).lib
set pins [get_lib_pins -quiet vsc_top/*]
puts "views: top view of $::env(VIEW_CORNER) with [llength $pins] pins"
if {[llength $pins] == 0} {
  utl::error FLW 930 "the top's view of $::env(VIEW_CORNER) has no pins"
}
