set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}

# clocks
if {$mode eq "shift"} {
  set clk_period 40.0
  set hclk_period 40.0
} else {
  set clk_period 6.666
  set hclk_period 16.666
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test controls
if {$mode eq "shift"} {
  set scan_mode_value 1
  # scan mode stays high through shift and capture, while scan enable switches between them and is timed
  set_case_analysis 1 [get_ports scan_mode]
} else {
  set scan_mode_value 0
  # functional mode takes the synchronized reset and the tiles' station resets
  set_case_analysis 0 [get_ports scan_mode]
  # scan muxes pass functional data
  set_case_analysis 0 [get_ports scan_en]
}
foreach tile {1 2 3} {
  # the tiles' timing views carry no constant through their scan mode feedthroughs
  set_case_analysis $scan_mode_value [get_pins u_tile_$tile/west_scan_mode]
}

# site index
foreach tile {1 2 3} {
  foreach bit {0 1} {
    # tile 0 takes index 0 and each tile adds 1, so every tile's index is a constant of its site
    set_case_analysis [expr {($tile >> $bit) & 1}] [get_pins [format {u_tile_%d/west_ctl_index[%d]} $tile $bit]]
  }
}

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# beam input
set_input_delay {*}$clk_outside -max 2.7 [get_ports {beam_data* beam_valid beam_first beam_last}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {beam_data* beam_valid beam_first beam_last}]
set_output_delay {*}$clk_outside -max 2.7 [get_ports beam_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports beam_ready]

# motor
set_input_delay {*}$clk_outside -max 3.0 [get_ports motor_*]
set_input_delay {*}$clk_outside -min 0.0 [get_ports motor_*]

# volume store
set store_inputs [get_ports {vs_rd_ready vs_rd_data[*] vs_rd_data_valid vs_wr_ready}]
set store_outputs [get_ports {vs_rd_addr* vs_rd_valid vs_rd_data_ready vs_wr_addr* vs_wr_data* vs_wr_mask* vs_wr_valid}]
set_input_delay {*}$clk_outside -max 3.6 $store_inputs
set_input_delay {*}$clk_outside -min 0.0 $store_inputs
set_output_delay {*}$clk_outside -max 3.6 $store_outputs
set_output_delay {*}$clk_outside -min 0.0 $store_outputs

# ahb-lite
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp ahb_irq}]
set_input_delay {*}$hclk_outside -max 7.5 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 7.5 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# scan; chain 7 holds the hclk registers alone
set clk_scan_in [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max [expr {0.2 * $clk_period}] $clk_scan_in
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_in
set_output_delay {*}$clk_outside -max [expr {0.1 * $clk_period}] $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_out
set_input_delay {*}$hclk_outside -max [expr {0.2 * $hclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_outside -max [expr {0.1 * $hclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[7]}]

# core reset
# rst_n is asserted at any time and released through a two-flop synchronizer, or in scan mode is held
# by the tester, so its paths get a bound of one core period instead of a clocked budget
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# hold is left to the synchronizer
set_false_path -hold -from [get_ports rst_n]
if {$mode ne "shift"} {
  # the test reset feedthrough reaches a tile's registers only through its reset mux, which scan mode
  # (held at 0 here) switches to the station chain, so in functional mode no register depends on it;
  # shift times it at 40 ns
  set_false_path -through [get_pins u_tile_*/west_scan_rst_n]
}

# hclk to clk
# commit and tilt requests pass two-flop synchronizers and their data waits in held registers, so each
# path is bounded by one clk period
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to [get_clocks clk]
# the held data is stable by the time the synchronized request is seen
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# clk to hclk
# acknowledges and snapshots cross the same way, bounded by one hclk period
set_max_delay -ignore_clock_latency $hclk_period -from [get_clocks clk] -to [get_clocks hclk]
# the snapshot data is stable by the time the synchronized request is seen
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
