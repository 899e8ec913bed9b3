set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}

# clock
if {$mode eq "shift"} {
  set period 40.0
} else {
  set period 6.666
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test controls
if {$mode eq "shift"} {
  # scan mode stays high through shift and capture, while scan enable switches between them and is timed
  set_case_analysis 1 [get_ports west_scan_mode]
} else {
  # functional mode takes the station reset and keeps the test reset out of every register
  set_case_analysis 0 [get_ports west_scan_mode]
  # scan muxes pass functional data
  set_case_analysis 0 [get_ports west_scan_en]
}

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# bus stations
set station_inputs [get_ports {west_bw_* west_sd_* east_vr_* west_ctl_rst_n}]
set station_outputs [get_ports {east_bw_* east_sd_* west_vr_* east_ctl_rst_n}]
set_input_delay {*}$outside -max 3.7 $station_inputs
# the neighbour's register may be clocked up to 0.75 ns late; the sending and the receiving tile
# each hold half of that, the sender on its wire across the tile to the port
set_input_delay {*}$outside -min -0.35 $station_inputs
set_output_delay {*}$outside -max 3.7 $station_outputs
set_output_delay {*}$outside -min -0.35 $station_outputs

# site index
set_input_delay {*}$outside -max 0.5 [get_ports west_ctl_index*]
set_input_delay {*}$outside -min 0.0 [get_ports west_ctl_index*]
set_output_delay {*}$outside -max 0.5 [get_ports east_ctl_index*]
set_output_delay {*}$outside -min 0.0 [get_ports east_ctl_index*]

# scan chains and feedthroughs
if {$mode eq "shift"} {
  set scan_input_max 30.0
  set chain_output_max 12.0
  set feedthrough_output_max 6.8
} else {
  # nothing beyond the tile times the chains and the test reset in functional mode
  set scan_input_max 3.0
  set chain_output_max 0.5
  set feedthrough_output_max 0.5
}
set scan_inputs [get_ports {west_scan_en west_scan_mode west_scan_rst_n west_scan_in* east_scan_ret*}]
set feedthrough_outputs [get_ports {east_scan_en east_scan_mode east_scan_rst_n west_scan_ret*}]
set_input_delay {*}$outside -max $scan_input_max $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $chain_output_max [get_ports east_scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports east_scan_out*]
set_output_delay {*}$outside -max $feedthrough_output_max $feedthrough_outputs
set_output_delay {*}$outside -min 0.0 $feedthrough_outputs
