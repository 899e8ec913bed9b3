module vsc_result_packer (
  input  logic                            clk,
  input  logic                            lane_clk,
  input  logic                            rst_n,
  input  logic                            pack_valid,
  input  logic [1:0]                      pack_step,
  input  logic [2:0]                      pack_v0,
  input  logic [2:0]                      pack_nm1,
  input  logic [vsc_pkg::LANES-1:0][7:0]  voxel,
  output logic                            result_valid,
  output logic [7:0]                      result_mask,
  output logic [63:0]                     result_data
);

  logic [7:0]      next_mask;
  logic [7:0][7:0] next_data;
  logic [7:0]      mask_q;
  logic [7:0][7:0] data_q;
  logic            done_q;
  logic [4:0]      voxel_number;
  logic [2:0]      byte_number;

  // voxel v0 + step * LANES + lane goes to byte of the same number
  // a word starts from zero bytes so that the two halves of a split word can be ORed
  always_comb begin
    next_mask = pack_step == 2'd0 ? 8'd0 : mask_q;
    next_data = pack_step == 2'd0 ? 64'd0 : data_q;
    voxel_number = '0;
    byte_number = '0;
    for (int lane = 0; lane < vsc_pkg::LANES; lane++) begin
      voxel_number = 5'(pack_step) * 5'(vsc_pkg::LANES) + 5'(lane);
      byte_number = pack_v0 + 3'(voxel_number);
      if (voxel_number <= 5'(pack_nm1)) begin
        next_mask[byte_number] = 1'b1;
        next_data[byte_number] = voxel[lane];
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (pack_valid) begin
      mask_q <= next_mask;
      data_q <= next_data;
    end
  end

  // result register, zero while it holds no word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= pack_valid && pack_step == 2'(vsc_pkg::T_SEG - 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_mask <= '0;
      result_data <= '0;
    end else begin
      result_valid <= done_q;
      result_mask <= done_q ? mask_q : 8'd0;
      result_data <= done_q ? data_q : 64'd0;
    end
  end

endmodule
