module vsc_top
  import vsc_pkg::settings_t;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic [63:0] beam_data,
  input  logic        beam_valid,
  output logic        beam_ready,
  input  logic        beam_first,
  input  logic        beam_last,
  input  logic [15:0] motor_angle,
  input  logic        motor_dir,
  input  logic        motor_valid,
  output logic [23:0] vs_rd_addr,
  output logic        vs_rd_valid,
  input  logic        vs_rd_ready,
  input  logic [63:0] vs_rd_data,
  input  logic        vs_rd_data_valid,
  output logic        vs_rd_data_ready,
  output logic [23:0] vs_wr_addr,
  output logic [63:0] vs_wr_data,
  output logic [7:0]  vs_wr_mask,
  output logic        vs_wr_valid,
  input  logic        vs_wr_ready,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        ahb_irq,
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // chains 4 to 7 belong to the top and are stitched after placement
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // the register file samples the core reset into hclk for CORE_RESET
  /* verilator lint_off SYNCASYNCNET */
  logic        rst_core_n;
  /* verilator lint_on SYNCASYNCNET */

  // beam write bus
  logic        dist_bw_valid;
  logic [3:0]  dist_bw_mask;
  logic [1:0]  dist_bw_slot;
  logic [5:0]  dist_bw_beam;
  logic [4:0]  dist_bw_word;
  logic [63:0] dist_bw_data;

  // segment dispatch and tickets
  logic        sched_sd_valid;
  logic        sched_sd_cmd;
  logic [1:0]  sched_sd_tile;
  logic [45:0] sched_sd_payload;
  logic        tkt_valid;
  logic [23:0] tkt_addr;
  logic [1:0]  tkt_tile;
  logic        tkt_split;
  logic        avg_credit_ok;
  logic        avg_empty;

  // results
  logic        in_vr_valid;
  logic [7:0]  in_vr_mask;
  logic [63:0] in_vr_data;

  // settings and status
  settings_t   set_pending;
  logic        set_pending_ok;
  logic        fresh_used;
  settings_t   set_active;
  logic        lat_clear;
  logic [31:0] lat_min;
  logic [31:0] lat_max;
  logic        fan_done;
  logic        fan_bad;
  logic        sweep_done;
  logic        word_written;

  // tilt table access
  logic        tilt_req;
  logic        tilt_write;
  logic        tilt_dir;
  logic [7:0]  tilt_index;
  logic [31:0] tilt_wdata;
  logic        tilt_done;
  logic [31:0] tilt_rdata;

  // fan and gap hand-off
  logic [1:0]  fill_slot;
  logic        fan_start;
  logic        fan_end;
  logic        gap_ready;
  logic [1:0]  gap_slot_a;
  logic [1:0]  gap_slot_b;
  logic [15:0] gap_angle_a;
  logic [15:0] gap_angle_b;
  logic        gap_sweep_start;
  logic        gap_dir;
  logic        gap_take;
  logic        gap_retire;

  // tile chain, index t is the west side of tile t, and tile 3's east outputs stay open
  /* verilator lint_off UNUSEDSIGNAL */
  logic        bw_valid [5];
  logic [3:0]  bw_mask [5];
  logic [1:0]  bw_slot [5];
  logic [5:0]  bw_beam [5];
  logic [4:0]  bw_word [5];
  logic [63:0] bw_data [5];
  logic        sd_valid [5];
  logic        sd_cmd [5];
  logic [1:0]  sd_tile [5];
  logic [45:0] sd_payload [5];
  logic        vr_valid [5];
  logic [7:0]  vr_mask [5];
  logic [63:0] vr_data [5];
  logic [1:0]  ctl_index [5];
  logic        ctl_rst_n [5];
  logic        chain_scan_en [5];
  logic        chain_scan_mode [5];
  logic        chain_scan_rst_n [5];
  logic [3:0]  chain_scan_out [5];
  logic [3:0]  chain_scan_ret [5];
  /* verilator lint_on UNUSEDSIGNAL */

  vsc_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_core_n)
  );

  vsc_regfile u_regfile (
    .hclk           (hclk),
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .ahb_irq        (ahb_irq),
    .clk            (clk),
    .rst_n          (rst_core_n),
    .set_pending    (set_pending),
    .set_pending_ok (set_pending_ok),
    .fresh_used     (fresh_used),
    .lat_clear      (lat_clear),
    .lat_min        (lat_min),
    .lat_max        (lat_max),
    .fan_done       (fan_done),
    .fan_bad        (fan_bad),
    .sweep_done     (sweep_done),
    .word_written   (word_written),
    .tilt_req       (tilt_req),
    .tilt_write     (tilt_write),
    .tilt_dir       (tilt_dir),
    .tilt_index     (tilt_index),
    .tilt_wdata     (tilt_wdata),
    .tilt_done      (tilt_done),
    .tilt_rdata     (tilt_rdata)
  );

  vsc_beam_distributor u_distributor (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .beam_data     (beam_data),
    .beam_valid    (beam_valid),
    .beam_ready    (beam_ready),
    .beam_first    (beam_first),
    .beam_last     (beam_last),
    .fill_slot     (fill_slot),
    .fan_start     (fan_start),
    .fan_end       (fan_end),
    .dist_bw_valid (dist_bw_valid),
    .dist_bw_mask  (dist_bw_mask),
    .dist_bw_slot  (dist_bw_slot),
    .dist_bw_beam  (dist_bw_beam),
    .dist_bw_word  (dist_bw_word),
    .dist_bw_data  (dist_bw_data),
    /* verilator lint_off PINCONNECTEMPTY */
    // the register file counts fan_bad, so the sticky flag has no load
    .fan_err       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .fan_bad       (fan_bad)
  );

  vsc_frame_geometry u_geometry (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .motor_angle     (motor_angle),
    .motor_dir       (motor_dir),
    .motor_valid     (motor_valid),
    .beam_valid      (beam_valid),
    .beam_first      (beam_first),
    .beam_ready      (beam_ready),
    .sweep_done      (sweep_done),
    .fan_start       (fan_start),
    .fan_end         (fan_end),
    .fill_slot       (fill_slot),
    .fan_done        (fan_done),
    .tilt_req        (tilt_req),
    .tilt_write      (tilt_write),
    .tilt_dir        (tilt_dir),
    .tilt_index      (tilt_index),
    .tilt_wdata      (tilt_wdata),
    .tilt_done       (tilt_done),
    .tilt_rdata      (tilt_rdata),
    .gap_ready       (gap_ready),
    .gap_slot_a      (gap_slot_a),
    .gap_slot_b      (gap_slot_b),
    .gap_angle_a     (gap_angle_a),
    .gap_angle_b     (gap_angle_b),
    .gap_sweep_start (gap_sweep_start),
    .gap_dir         (gap_dir),
    .gap_take        (gap_take),
    .gap_retire      (gap_retire)
  );

  vsc_column_scheduler u_scheduler (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .gap_ready        (gap_ready),
    .gap_slot_a       (gap_slot_a),
    .gap_slot_b       (gap_slot_b),
    .gap_angle_a      (gap_angle_a),
    .gap_angle_b      (gap_angle_b),
    .gap_sweep_start  (gap_sweep_start),
    .gap_dir          (gap_dir),
    .gap_take         (gap_take),
    .gap_retire       (gap_retire),
    .set_pending      (set_pending),
    .set_pending_ok   (set_pending_ok),
    .fresh_used       (fresh_used),
    .set_active       (set_active),
    .sched_sd_valid   (sched_sd_valid),
    .sched_sd_cmd     (sched_sd_cmd),
    .sched_sd_tile    (sched_sd_tile),
    .sched_sd_payload (sched_sd_payload),
    .tkt_valid        (tkt_valid),
    .tkt_addr         (tkt_addr),
    .tkt_tile         (tkt_tile),
    .tkt_split        (tkt_split),
    .avg_credit_ok    (avg_credit_ok),
    .avg_empty        (avg_empty)
  );

  vsc_sweep_averager u_averager (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .tkt_valid        (tkt_valid),
    .tkt_addr         (tkt_addr),
    .tkt_tile         (tkt_tile),
    .tkt_split        (tkt_split),
    .set_active       (set_active),
    .avg_credit_ok    (avg_credit_ok),
    .avg_empty        (avg_empty),
    .in_vr_valid      (in_vr_valid),
    .in_vr_mask       (in_vr_mask),
    .in_vr_data       (in_vr_data),
    .vs_rd_addr       (vs_rd_addr),
    .vs_rd_valid      (vs_rd_valid),
    .vs_rd_ready      (vs_rd_ready),
    .vs_rd_data       (vs_rd_data),
    .vs_rd_data_valid (vs_rd_data_valid),
    .vs_rd_data_ready (vs_rd_data_ready),
    .vs_wr_addr       (vs_wr_addr),
    .vs_wr_data       (vs_wr_data),
    .vs_wr_mask       (vs_wr_mask),
    .vs_wr_valid      (vs_wr_valid),
    .vs_wr_ready      (vs_wr_ready),
    .lat_clear        (lat_clear),
    .lat_min          (lat_min),
    .lat_max          (lat_max),
    .word_written     (word_written)
  );

  vsc_top_stations u_stations (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .dist_bw_valid    (dist_bw_valid),
    .dist_bw_mask     (dist_bw_mask),
    .dist_bw_slot     (dist_bw_slot),
    .dist_bw_beam     (dist_bw_beam),
    .dist_bw_word     (dist_bw_word),
    .dist_bw_data     (dist_bw_data),
    .east_bw_valid    (bw_valid[0]),
    .east_bw_mask     (bw_mask[0]),
    .east_bw_slot     (bw_slot[0]),
    .east_bw_beam     (bw_beam[0]),
    .east_bw_word     (bw_word[0]),
    .east_bw_data     (bw_data[0]),
    .sched_sd_valid   (sched_sd_valid),
    .sched_sd_cmd     (sched_sd_cmd),
    .sched_sd_tile    (sched_sd_tile),
    .sched_sd_payload (sched_sd_payload),
    .east_sd_valid    (sd_valid[0]),
    .east_sd_cmd      (sd_cmd[0]),
    .east_sd_tile     (sd_tile[0]),
    .east_sd_payload  (sd_payload[0]),
    .east_vr_valid    (vr_valid[0]),
    .east_vr_mask     (vr_mask[0]),
    .east_vr_data     (vr_data[0]),
    .in_vr_valid      (in_vr_valid),
    .in_vr_mask       (in_vr_mask),
    .in_vr_data       (in_vr_data),
    .east_ctl_rst_n   (ctl_rst_n[0])
  );

  // west end of the chain
  assign ctl_index[0] = 2'd0;
  assign chain_scan_en[0] = scan_en;
  assign chain_scan_mode[0] = scan_mode;
  assign chain_scan_rst_n[0] = rst_n;
  assign chain_scan_out[0] = scan_in[3:0];
  // outside scan mode the chains toggle with functional data; the gate keeps that off the pins
  assign scan_out[3:0] = chain_scan_ret[0] & {4{scan_mode}};
  assign scan_out[7:4] = 4'd0;

  // east end of the chain
  assign vr_valid[4] = 1'b0;
  assign vr_mask[4] = 8'd0;
  assign vr_data[4] = 64'd0;
  assign chain_scan_ret[4] = chain_scan_out[4];

  vsc_tile u_tile_0 (
    .clk             (clk),
    .west_bw_valid   (bw_valid[0]),
    .west_bw_mask    (bw_mask[0]),
    .west_bw_slot    (bw_slot[0]),
    .west_bw_beam    (bw_beam[0]),
    .west_bw_word    (bw_word[0]),
    .west_bw_data    (bw_data[0]),
    .east_bw_valid   (bw_valid[1]),
    .east_bw_mask    (bw_mask[1]),
    .east_bw_slot    (bw_slot[1]),
    .east_bw_beam    (bw_beam[1]),
    .east_bw_word    (bw_word[1]),
    .east_bw_data    (bw_data[1]),
    .west_sd_valid   (sd_valid[0]),
    .west_sd_cmd     (sd_cmd[0]),
    .west_sd_tile    (sd_tile[0]),
    .west_sd_payload (sd_payload[0]),
    .east_sd_valid   (sd_valid[1]),
    .east_sd_cmd     (sd_cmd[1]),
    .east_sd_tile    (sd_tile[1]),
    .east_sd_payload (sd_payload[1]),
    .east_vr_valid   (vr_valid[1]),
    .east_vr_mask    (vr_mask[1]),
    .east_vr_data    (vr_data[1]),
    .west_vr_valid   (vr_valid[0]),
    .west_vr_mask    (vr_mask[0]),
    .west_vr_data    (vr_data[0]),
    .west_ctl_index  (ctl_index[0]),
    .east_ctl_index  (ctl_index[1]),
    .west_ctl_rst_n  (ctl_rst_n[0]),
    .east_ctl_rst_n  (ctl_rst_n[1]),
    .west_scan_en    (chain_scan_en[0]),
    .east_scan_en    (chain_scan_en[1]),
    .west_scan_mode  (chain_scan_mode[0]),
    .east_scan_mode  (chain_scan_mode[1]),
    .west_scan_rst_n (chain_scan_rst_n[0]),
    .east_scan_rst_n (chain_scan_rst_n[1]),
    .west_scan_in    (chain_scan_out[0]),
    .east_scan_out   (chain_scan_out[1]),
    .east_scan_ret   (chain_scan_ret[1]),
    .west_scan_ret   (chain_scan_ret[0])
  );

  vsc_tile u_tile_1 (
    .clk             (clk),
    .west_bw_valid   (bw_valid[1]),
    .west_bw_mask    (bw_mask[1]),
    .west_bw_slot    (bw_slot[1]),
    .west_bw_beam    (bw_beam[1]),
    .west_bw_word    (bw_word[1]),
    .west_bw_data    (bw_data[1]),
    .east_bw_valid   (bw_valid[2]),
    .east_bw_mask    (bw_mask[2]),
    .east_bw_slot    (bw_slot[2]),
    .east_bw_beam    (bw_beam[2]),
    .east_bw_word    (bw_word[2]),
    .east_bw_data    (bw_data[2]),
    .west_sd_valid   (sd_valid[1]),
    .west_sd_cmd     (sd_cmd[1]),
    .west_sd_tile    (sd_tile[1]),
    .west_sd_payload (sd_payload[1]),
    .east_sd_valid   (sd_valid[2]),
    .east_sd_cmd     (sd_cmd[2]),
    .east_sd_tile    (sd_tile[2]),
    .east_sd_payload (sd_payload[2]),
    .east_vr_valid   (vr_valid[2]),
    .east_vr_mask    (vr_mask[2]),
    .east_vr_data    (vr_data[2]),
    .west_vr_valid   (vr_valid[1]),
    .west_vr_mask    (vr_mask[1]),
    .west_vr_data    (vr_data[1]),
    .west_ctl_index  (ctl_index[1]),
    .east_ctl_index  (ctl_index[2]),
    .west_ctl_rst_n  (ctl_rst_n[1]),
    .east_ctl_rst_n  (ctl_rst_n[2]),
    .west_scan_en    (chain_scan_en[1]),
    .east_scan_en    (chain_scan_en[2]),
    .west_scan_mode  (chain_scan_mode[1]),
    .east_scan_mode  (chain_scan_mode[2]),
    .west_scan_rst_n (chain_scan_rst_n[1]),
    .east_scan_rst_n (chain_scan_rst_n[2]),
    .west_scan_in    (chain_scan_out[1]),
    .east_scan_out   (chain_scan_out[2]),
    .east_scan_ret   (chain_scan_ret[2]),
    .west_scan_ret   (chain_scan_ret[1])
  );

  vsc_tile u_tile_2 (
    .clk             (clk),
    .west_bw_valid   (bw_valid[2]),
    .west_bw_mask    (bw_mask[2]),
    .west_bw_slot    (bw_slot[2]),
    .west_bw_beam    (bw_beam[2]),
    .west_bw_word    (bw_word[2]),
    .west_bw_data    (bw_data[2]),
    .east_bw_valid   (bw_valid[3]),
    .east_bw_mask    (bw_mask[3]),
    .east_bw_slot    (bw_slot[3]),
    .east_bw_beam    (bw_beam[3]),
    .east_bw_word    (bw_word[3]),
    .east_bw_data    (bw_data[3]),
    .west_sd_valid   (sd_valid[2]),
    .west_sd_cmd     (sd_cmd[2]),
    .west_sd_tile    (sd_tile[2]),
    .west_sd_payload (sd_payload[2]),
    .east_sd_valid   (sd_valid[3]),
    .east_sd_cmd     (sd_cmd[3]),
    .east_sd_tile    (sd_tile[3]),
    .east_sd_payload (sd_payload[3]),
    .east_vr_valid   (vr_valid[3]),
    .east_vr_mask    (vr_mask[3]),
    .east_vr_data    (vr_data[3]),
    .west_vr_valid   (vr_valid[2]),
    .west_vr_mask    (vr_mask[2]),
    .west_vr_data    (vr_data[2]),
    .west_ctl_index  (ctl_index[2]),
    .east_ctl_index  (ctl_index[3]),
    .west_ctl_rst_n  (ctl_rst_n[2]),
    .east_ctl_rst_n  (ctl_rst_n[3]),
    .west_scan_en    (chain_scan_en[2]),
    .east_scan_en    (chain_scan_en[3]),
    .west_scan_mode  (chain_scan_mode[2]),
    .east_scan_mode  (chain_scan_mode[3]),
    .west_scan_rst_n (chain_scan_rst_n[2]),
    .east_scan_rst_n (chain_scan_rst_n[3]),
    .west_scan_in    (chain_scan_out[2]),
    .east_scan_out   (chain_scan_out[3]),
    .east_scan_ret   (chain_scan_ret[3]),
    .west_scan_ret   (chain_scan_ret[2])
  );

  vsc_tile u_tile_3 (
    .clk             (clk),
    .west_bw_valid   (bw_valid[3]),
    .west_bw_mask    (bw_mask[3]),
    .west_bw_slot    (bw_slot[3]),
    .west_bw_beam    (bw_beam[3]),
    .west_bw_word    (bw_word[3]),
    .west_bw_data    (bw_data[3]),
    .east_bw_valid   (bw_valid[4]),
    .east_bw_mask    (bw_mask[4]),
    .east_bw_slot    (bw_slot[4]),
    .east_bw_beam    (bw_beam[4]),
    .east_bw_word    (bw_word[4]),
    .east_bw_data    (bw_data[4]),
    .west_sd_valid   (sd_valid[3]),
    .west_sd_cmd     (sd_cmd[3]),
    .west_sd_tile    (sd_tile[3]),
    .west_sd_payload (sd_payload[3]),
    .east_sd_valid   (sd_valid[4]),
    .east_sd_cmd     (sd_cmd[4]),
    .east_sd_tile    (sd_tile[4]),
    .east_sd_payload (sd_payload[4]),
    .east_vr_valid   (vr_valid[4]),
    .east_vr_mask    (vr_mask[4]),
    .east_vr_data    (vr_data[4]),
    .west_vr_valid   (vr_valid[3]),
    .west_vr_mask    (vr_mask[3]),
    .west_vr_data    (vr_data[3]),
    .west_ctl_index  (ctl_index[3]),
    .east_ctl_index  (ctl_index[4]),
    .west_ctl_rst_n  (ctl_rst_n[3]),
    .east_ctl_rst_n  (ctl_rst_n[4]),
    .west_scan_en    (chain_scan_en[3]),
    .east_scan_en    (chain_scan_en[4]),
    .west_scan_mode  (chain_scan_mode[3]),
    .east_scan_mode  (chain_scan_mode[4]),
    .west_scan_rst_n (chain_scan_rst_n[3]),
    .east_scan_rst_n (chain_scan_rst_n[4]),
    .west_scan_in    (chain_scan_out[3]),
    .east_scan_out   (chain_scan_out[4]),
    .east_scan_ret   (chain_scan_ret[4]),
    .west_scan_ret   (chain_scan_ret[3])
  );

endmodule
