module vsc_tile_stations (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        scan_rst_n,
  output logic        rst_n,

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
  input  logic        result_valid,
  input  logic [7:0]  result_mask,
  input  logic [63:0] result_data,
  output logic        west_vr_valid,
  output logic [7:0]  west_vr_mask,
  output logic [63:0] west_vr_data,

  input  logic        west_ctl_rst_n,
  output logic        east_ctl_rst_n
);

  logic station_rst_n;

  // reset station, asserted at once and released on the clock
  assign station_rst_n = scan_mode ? scan_rst_n : west_ctl_rst_n;

  always_ff @(posedge clk or negedge station_rst_n) begin
    if (!station_rst_n) begin
      east_ctl_rst_n <= 1'b0;
    end else begin
      east_ctl_rst_n <= west_ctl_rst_n;
    end
  end

  assign rst_n = scan_mode ? scan_rst_n : east_ctl_rst_n;

  // beam write station
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_bw_valid <= 1'b0;
    end else begin
      east_bw_valid <= west_bw_valid;
    end
  end

  always_ff @(posedge clk) begin
    east_bw_mask <= west_bw_mask;
    east_bw_slot <= west_bw_slot;
    east_bw_beam <= west_bw_beam;
    east_bw_word <= west_bw_word;
    east_bw_data <= west_bw_data;
  end

  // segment dispatch station
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_sd_valid <= 1'b0;
    end else begin
      east_sd_valid <= west_sd_valid;
    end
  end

  always_ff @(posedge clk) begin
    east_sd_cmd <= west_sd_cmd;
    east_sd_tile <= west_sd_tile;
    east_sd_payload <= west_sd_payload;
  end

  // result station, words from the east and this tile never meet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_vr_valid <= 1'b0;
      west_vr_mask <= '0;
      west_vr_data <= '0;
    end else begin
      west_vr_valid <= east_vr_valid | result_valid;
      west_vr_mask <= east_vr_mask | result_mask;
      west_vr_data <= east_vr_data | result_data;
    end
  end

  // words of two tiles never share a cycle
  assert property (@(posedge clk) disable iff (!rst_n || !scan_rst_n) !(east_vr_valid && result_valid));

endmodule
