module vsc_lerp (
  input  logic              clk,
  input  logic [7:0]        a,
  input  logic signed [8:0] difference,
  input  logic [7:0]        t,
  output logic [7:0]        y
);

  logic [7:0]         a_q;
  logic signed [12:0] low_q;
  logic signed [12:0] high_q;

  // partial products of (b - a) * t, split on the nibbles of t
  always_ff @(posedge clk) begin
    a_q <= a;
    low_q <= 13'(difference * $signed({1'b0, t[3:0]}));
    high_q <= 13'(difference * $signed({1'b0, t[7:4]}));
  end

  // a * (256 - t) + b * t + 128 lies in 0 to 2^16 - 1, so 16-bit wrapping sums are exact
  assign y = 8'(({a_q, 8'h80} + 16'(low_q) + (16'(high_q) << 4)) >> 8);

endmodule
