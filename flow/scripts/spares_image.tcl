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

# only the spares, the macros and the tiles are drawn, without wires
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  odb::dbInst_destroy $inst
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
set area {}
if {[info exists ::env(IMAGE_AREA)]} {
  set area [list -area $::env(IMAGE_AREA)]
}
select -type Inst -name spare_* -highlight 1
save_image -width $::env(IMAGE_WIDTH) {*}$area \
  -display_option {{Shape Types/Pins} false} \
  -display_option {{Layers/TopMetal2} false} \
  -display_option {{Misc/Instances/Names} false} \
  $::env(IMAGE)
