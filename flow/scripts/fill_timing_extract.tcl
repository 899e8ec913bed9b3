# routed layout
foreach lef $::env(FILL_LEFS) {
  read_lef $lef
}
read_def $::env(FILL_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# fill as supply wires
# The extractor keeps no floating metal, so every fill box joins the ground net and a signal's
# coupling to it counts as capacitance to ground, the upper bound of what floating fill adds.
set net [$block findNet $::env(FILL_NET)]
if {$net eq "NULL"} {
  utl::error FLW 951 "no net $::env(FILL_NET) in $::env(FILL_DEF)"
}
set added {}
if {$::env(FILL_SHAPES) ne ""} {
  set wire [odb::dbSWire_create $net ROUTED]
  set shapes [open $::env(FILL_SHAPES)]
  while {[gets $shapes line] >= 0} {
    lassign $line name xlo ylo xhi yhi
    if {![dict exists $added $name]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        utl::error FLW 952 "fill on $name, which is no routing layer"
      }
      dict set layers $name $layer
    }
    odb::dbSBox_create $wire [dict get $layers $name] $xlo $ylo $xhi $yhi FILLWIRE
    dict incr added $name
  }
  close $shapes
}
dict for {name count} $added {
  puts "fill boxes: $name $count"
}
puts "fill boxes: total [tcl::mathop::+ 0 {*}[dict values $added]]"

# via resistance as at sign-off, in ohms per cut
foreach {name ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $name] setResistance $ohms
}

# one extraction, scaled to the corners afterwards
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FILL_RULES)
write_spef $::env(FILL_SPEF)
