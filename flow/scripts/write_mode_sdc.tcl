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

# the constraints create their clocks anew, so the helper chose its reference pins on ideal
# clocks; each clock's pin is chosen again on the propagated tree and put in its place
set chosen {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set options [at_mean_arrival $name]
  set index [lsearch -exact $options -reference_pin]
  if {$index >= 0} {
    dict set chosen $name [get_full_name [lindex $options [expr {$index + 1}]]]
  }
}
write_sdc -no_timestamp $::env(VIEW_SDC).raw
set input [open $::env(VIEW_SDC).raw]
set text [read $input]
close $input
set output [open $::env(VIEW_SDC) w]
foreach line [split [string trimright $text \n] \n] {
  if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> name pin]
      && [dict exists $chosen $name]} {
    set line [string map [list "\{$pin\}" "\{[dict get $chosen $name]\}"] $line]
  }
  puts $output $line
}
close $output
file delete $::env(VIEW_SDC).raw
dict for {name pin} $chosen {
  puts "views: $::env(VIEW_SDC) in mode $::env(MODE), $name ports count from $pin"
}
