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

# cells, macros and straps; pin shapes and names would hide them at this scale
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {{Shape Types/Pins} false} \
  -display_option {{Misc/Instances/Names} false} \
  $::env(IMAGE)
