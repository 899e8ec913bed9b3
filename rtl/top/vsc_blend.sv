module vsc_blend (
  input  logic [71:0] difference,
  input  logic [63:0] old_data,
  input  logic [8:0]  weight,
  output logic [63:0] blended
);

  logic signed [19:0] sum [8];

  // W * new + (256 - W) * old + 128 = W * (new - old) + 256 * old + 128, one product a byte
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      sum[lane] = $signed({1'b0, weight}) * $signed(difference[9*lane +: 9]) +
                  $signed({4'd0, old_data[8*lane +: 8], 8'd128});
      blended[8*lane +: 8] = sum[lane][15:8];
    end
  end

endmodule
