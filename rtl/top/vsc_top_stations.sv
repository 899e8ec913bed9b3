module vsc_top_stations (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        dist_bw_valid,
  input  logic [3:0]  dist_bw_mask,
  input  logic [1:0]  dist_bw_slot,
  input  logic [5:0]  dist_bw_beam,
  input  logic [4:0]  dist_bw_word,
  input  logic [63:0] dist_bw_data,
  output logic        east_bw_valid,
  output logic [3:0]  east_bw_mask,
  output logic [1:0]  east_bw_slot,
  output logic [5:0]  east_bw_beam,
  output logic [4:0]  east_bw_word,
  output logic [63:0] east_bw_data,

  input  logic        sched_sd_valid,
  input  logic        sched_sd_cmd,
  input  logic [1:0]  sched_sd_tile,
  input  logic [45:0] sched_sd_payload,
  output logic        east_sd_valid,
  output logic        east_sd_cmd,
  output logic [1:0]  east_sd_tile,
  output logic [45:0] east_sd_payload,

  input  logic        east_vr_valid,
  input  logic [7:0]  east_vr_mask,
  input  logic [63:0] east_vr_data,
  output logic        in_vr_valid,
  output logic [7:0]  in_vr_mask,
  output logic [63:0] in_vr_data,

  output logic        east_ctl_rst_n
);

  // valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_bw_valid <= 1'b0;
      east_sd_valid <= 1'b0;
      in_vr_valid <= 1'b0;
    end else begin
      east_bw_valid <= dist_bw_valid;
      east_sd_valid <= sched_sd_valid;
      in_vr_valid <= east_vr_valid;
    end
  end

  // payloads
  always_ff @(posedge clk) begin
    east_bw_mask <= dist_bw_mask;
    east_bw_slot <= dist_bw_slot;
    east_bw_beam <= dist_bw_beam;
    east_bw_word <= dist_bw_word;
    east_bw_data <= dist_bw_data;
    east_sd_cmd <= sched_sd_cmd;
    east_sd_tile <= sched_sd_tile;
    east_sd_payload <= sched_sd_payload;
    in_vr_mask <= east_vr_mask;
    in_vr_data <= east_vr_data;
  end

  // functional reset for the tiles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_ctl_rst_n <= 1'b0;
    end else begin
      east_ctl_rst_n <= 1'b1;
    end
  end

endmodule
