module vsc_tile (
  input  logic        clk,

  input  logic        west_bw_valid,
  input  logic [3:0]  west_bw_mask,
  input  logic [1:0]  west_bw_slot,
  input  logic [5:0]  west_bw_beam,
  input  logic [4:0]  west_bw_word,
  input  logic [63:0] west_bw_data,
  output logic        east_bw_valid,
  output logic [3:0]  east_bw_mask,
  output logic [1:0]  east_bw_slot,
  output logic [5:0]  east_bw_beam,
  output logic [4:0]  east_bw_word,
  output logic [63:0] east_bw_data,

  input  logic        west_sd_valid,
  input  logic        west_sd_cmd,
  input  logic [1:0]  west_sd_tile,
  input  logic [45:0] west_sd_payload,
  output logic        east_sd_valid,
  output logic        east_sd_cmd,
  output logic [1:0]  east_sd_tile,
  output logic [45:0] east_sd_payload,

  input  logic        east_vr_valid,
  input  logic [7:0]  east_vr_mask,
  input  logic [63:0] east_vr_data,
  output logic        west_vr_valid,
  output logic [7:0]  west_vr_mask,
  output logic [63:0] west_vr_data,

  input  logic [1:0]  west_ctl_index,
  output logic [1:0]  east_ctl_index,
  input  logic        west_ctl_rst_n,
  output logic        east_ctl_rst_n,

  input  logic        west_scan_en,
  output logic        east_scan_en,
  input  logic        west_scan_mode,
  output logic        east_scan_mode,
  input  logic        west_scan_rst_n,
  output logic        east_scan_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  // the chains are stitched after placement
  input  logic [3:0]  west_scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  east_scan_out,
  input  logic [3:0]  east_scan_ret,
  output logic [3:0]  west_scan_ret
);

  localparam int LANES = vsc_pkg::LANES;

  // the assertions' disable terms read the asynchronous reset
  /* verilator lint_off SYNCASYNCNET */
  logic                          rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic                          window_clk;
  logic                          lane_clk;

  logic                          command_valid;
  logic                          command_cmd;
  logic [45:0]                   command_payload;

  logic                          read_valid;
  logic [1:0]                    read_slot_a;
  logic [1:0]                    read_slot_b;
  logic [1:0][7:0]               read_address;
  logic [2:0][1:0][63:0]         read_data;

  logic                          window_enable;
  logic                          window_select;
  logic [1:0][3:0][1:0][7:0]     window;

  logic                          context_valid;
  logic [15:0]                   context_b0;
  logic [9:0]                    context_db;
  logic [5:0]                    context_gb0;
  logic [7:0]                    context_rf;
  logic [7:0]                    context_f;
  logic [2:0]                    context_v0;
  logic [2:0]                    context_nm1;
  logic                          context_buffer;

  logic                          lane_enable;
  logic                          lane_start;
  logic [11:0]                   lane_stride;
  logic [5:0]                    lane_gb0;
  logic [7:0]                    lane_rf;
  logic [7:0]                    lane_f;
  logic [LANES-1:0][7:0]         voxel;

  logic                          pack_valid;
  logic [1:0]                    pack_step;
  logic [2:0]                    pack_v0;
  logic [2:0]                    pack_nm1;

  logic                          result_valid;
  logic [7:0]                    result_mask;
  logic [63:0]                   result_data;

  // feedthroughs
  assign east_ctl_index = west_ctl_index + 2'd1;
  assign east_scan_en = west_scan_en;
  assign east_scan_mode = west_scan_mode;
  assign east_scan_rst_n = west_scan_rst_n;
  assign east_scan_out = '0;
  assign west_scan_ret = east_scan_ret;

  vsc_tile_stations u_stations (
    .clk             (clk),
    .scan_mode       (west_scan_mode),
    .scan_rst_n      (west_scan_rst_n),
    .rst_n           (rst_n),
    .west_bw_valid   (west_bw_valid),
    .west_bw_mask    (west_bw_mask),
    .west_bw_slot    (west_bw_slot),
    .west_bw_beam    (west_bw_beam),
    .west_bw_word    (west_bw_word),
    .west_bw_data    (west_bw_data),
    .east_bw_valid   (east_bw_valid),
    .east_bw_mask    (east_bw_mask),
    .east_bw_slot    (east_bw_slot),
    .east_bw_beam    (east_bw_beam),
    .east_bw_word    (east_bw_word),
    .east_bw_data    (east_bw_data),
    .west_sd_valid   (west_sd_valid),
    .west_sd_cmd     (west_sd_cmd),
    .west_sd_tile    (west_sd_tile),
    .west_sd_payload (west_sd_payload),
    .east_sd_valid   (east_sd_valid),
    .east_sd_cmd     (east_sd_cmd),
    .east_sd_tile    (east_sd_tile),
    .east_sd_payload (east_sd_payload),
    .east_vr_valid   (east_vr_valid),
    .east_vr_mask    (east_vr_mask),
    .east_vr_data    (east_vr_data),
    .result_valid    (result_valid),
    .result_mask     (result_mask),
    .result_data     (result_data),
    .west_vr_valid   (west_vr_valid),
    .west_vr_mask    (west_vr_mask),
    .west_vr_data    (west_vr_data),
    .west_ctl_rst_n  (west_ctl_rst_n),
    .east_ctl_rst_n  (east_ctl_rst_n)
  );

  vsc_latency_equalizer u_equalizer (
    .clk         (clk),
    .rst_n       (rst_n),
    .index       (west_ctl_index),
    .in_valid    (east_sd_valid),
    .in_cmd      (east_sd_cmd),
    .in_tile     (east_sd_tile),
    .in_payload  (east_sd_payload),
    .out_valid   (command_valid),
    .out_cmd     (command_cmd),
    .out_payload (command_payload)
  );

  vsc_beam_store u_beam_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .pin_rst_n    (west_scan_rst_n),
    .index        (west_ctl_index),
    .write_valid  (east_bw_valid),
    .write_mask   (east_bw_mask),
    .write_slot   (east_bw_slot),
    .write_beam   (east_bw_beam),
    .write_word   (east_bw_word),
    .write_data   (east_bw_data),
    .read_valid   (read_valid),
    .read_slot_a  (read_slot_a),
    .read_slot_b  (read_slot_b),
    .read_address (read_address),
    .read_data    (read_data)
  );

  vsc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (west_scan_en),
    .gclk        (window_clk)
  );

  vsc_read_window u_read_window (
    .clk             (clk),
    .window_clk      (window_clk),
    .rst_n           (rst_n),
    .pin_rst_n       (west_scan_rst_n),
    .index           (west_ctl_index),
    .command_valid   (command_valid),
    .command_cmd     (command_cmd),
    .command_payload (command_payload),
    .read_valid      (read_valid),
    .read_slot_a     (read_slot_a),
    .read_slot_b     (read_slot_b),
    .read_address    (read_address),
    .read_data       (read_data),
    .window_enable   (window_enable),
    .window_select   (window_select),
    .window          (window),
    .lane_valid      (context_valid),
    .lane_b0         (context_b0),
    .lane_db         (context_db),
    .lane_gb0        (context_gb0),
    .lane_rf         (context_rf),
    .lane_f          (context_f),
    .lane_v0         (context_v0),
    .lane_nm1        (context_nm1),
    .lane_buffer     (context_buffer)
  );

  vsc_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (west_scan_en),
    .gclk        (lane_clk)
  );

  vsc_lane_control u_lane_control (
    .clk            (clk),
    .lane_clk       (lane_clk),
    .rst_n          (rst_n),
    .context_valid  (context_valid),
    .context_db     (context_db),
    .context_gb0    (context_gb0),
    .context_rf     (context_rf),
    .context_f      (context_f),
    .context_v0     (context_v0),
    .context_nm1    (context_nm1),
    .context_buffer (context_buffer),
    .lane_enable    (lane_enable),
    .start          (lane_start),
    .stride         (lane_stride),
    .gb0            (lane_gb0),
    .window_select  (window_select),
    .rf             (lane_rf),
    .f              (lane_f),
    .pack_valid     (pack_valid),
    .pack_step      (pack_step),
    .pack_v0        (pack_v0),
    .pack_nm1       (pack_nm1)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vsc_lane #(
      .LANE (lane)
    ) u_lane (
      .clk    (lane_clk),
      .start  (lane_start),
      .b0     (context_b0),
      .db     (context_db),
      .stride (lane_stride),
      .gb0    (lane_gb0),
      .window (window),
      .rf     (lane_rf),
      .f      (lane_f),
      .voxel  (voxel[lane])
    );
  end

  vsc_result_packer u_packer (
    .clk          (clk),
    .lane_clk     (lane_clk),
    .rst_n        (rst_n),
    .pack_valid   (pack_valid),
    .pack_step    (pack_step),
    .pack_v0      (pack_v0),
    .pack_nm1     (pack_nm1),
    .voxel        (voxel),
    .result_valid (result_valid),
    .result_mask  (result_mask),
    .result_data  (result_data)
  );

endmodule
