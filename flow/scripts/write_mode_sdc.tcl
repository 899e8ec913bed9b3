# the level's constraints in one mode, written with numbers and reference pins in place of the
# sign-off helper's procedures, so that an integrator's session needs no file of this project
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
source $::env(VIEW_CONSTRAINTS)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEW_SDC)
puts "views: $::env(VIEW_SDC) in mode $::env(MODE)"
