set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform_dir/sg13g2_tech.lef
read_lef $platform_dir/sg13g2_stdcell.lef
foreach lef [glob $sram_dir/RM_IHPSG13_1P_256x*_c2_bm_bist.lef] {
  read_lef $lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# the spares and released cells that the connection list names
set used {}
set stream [open $::env(ECO2_CONNECTIONS)]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string match "cell,*" $line] || $line eq ""} {
    continue
  }
  dict set used [lindex [split $line ,] 0] 1
}
close $stream

# the nets on their pins keep their wires, every other cell and wire goes
set kept_nets {}
foreach name [dict keys $used] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set kept_nets [$net getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $used [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![dict exists $kept_nets [$net getName]]} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
select -type Inst -name spare_* -highlight 1
save_image -width $::env(IMAGE_WIDTH) -area $::env(IMAGE_AREA) \
  -display_option {{Shape Types/Pins} false} \
  -display_option {{Layers/TopMetal1} false} \
  -display_option {{Layers/TopMetal2} false} \
  -display_option {{Misc/Instances/Names} false} \
  $::env(IMAGE)
