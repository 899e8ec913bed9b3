read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach lef [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x*_c2_bm_bist.lef] {
  read_lef $lef
}
foreach lef [split $::env(BLOCK_LEFS)] {
  if {$lef ne ""} { read_lef $lef }
}
read_def $::env(DEF)
write_verilog $::env(OUT)
