# the tile alone, in one corner and mode
set views $::env(VIEW_DIR)/vsc_tile
set mode $::env(MODE)
set corner $::env(VIEW_CORNER)

read_lef $::env(VIEW_TECH_LEF)
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

read_verilog $views/vsc_tile.v
link_design vsc_tile
read_spef $views/vsc_tile_$::env(VIEW_RC).spef
read_sdc $views/vsc_tile_$mode.sdc
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

# the netlist leaves out the antenna diodes, so their pins in the SPEF are warned of and
# dropped. Every driver with a net must be annotated. The flops' open Q_N outputs have no net
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section {}
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated} $name -> partial]} {
    set section [expr {$partial eq "" ? "whole" : "partial"}]
    continue
  }
  if {$name eq ""} {
    continue
  }
  set object [get_pins -quiet $name]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $object]
  if {$section eq "partial" || ($net ne "" && $net ne "NULL")} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  utl::error FLW 933 "[llength $bare] drivers of the tile lack parasitics in its SPEF at\
    $::env(VIEW_RC), the first [lindex $bare 0]"
}

# worst slack per capture clock, over every path group that the clock captures
foreach name $::env(VIEW_CLOCKS) {
  if {[llength [get_clocks -quiet $name]] == 0} {
    utl::error FLW 931 "the tile's SDC of mode $mode has no clock $name"
  }
}
set worst {}
foreach delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    if {$clock eq "" || $clock eq "NULL"} {
      continue
    }
    set name [get_name $clock]
    set slack [get_property $path slack]
    if {![dict exists $worst $delay $name] || $slack < [dict get $worst $delay $name]} {
      dict set worst $delay $name $slack
    }
  }
}
foreach name $::env(VIEW_CLOCKS) {
  foreach delay {max min} {
    if {![dict exists $worst $delay $name]} {
      utl::error FLW 932 "no $delay path of clock $name was timed in mode $mode at the $corner corner"
    }
  }
  set setup [dict get $worst max $name]
  set hold [dict get $worst min $name]
  puts [format "views: vsc_tile %s %s %s setup %.3f hold %.3f" $mode $corner $name $setup $hold]
}
