# one corner's libraries and the project's constraints, which name no library, then the
# stage's own parasitics where it has them
set corner [lindex $::env(CORNERS) 0]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
source $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file rootname $::env(ODB_FILE)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
source [file join [file dirname [info script]] top_clock_report.tcl]
