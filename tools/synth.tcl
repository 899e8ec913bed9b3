set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# libraries
read_liberty -dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2} $::env(SYNTH_CELL_LIB)
# the clock gate wrapper instantiates the kit's gate, which its library bars
unset_dont_use sg13g2_slgcp_1
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)

# design
set rtl_options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

set_reset_inputs $::env(SYNTH_RESETS)

# registers pair by name with the rtl and never hold their complement
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_thread_count $::env(SYNTH_THREADS)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record $out/registers.tsv

write_netlist $out/$top.v
