module vsc_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] divisor,
  output logic        busy,
  output logic [24:0] quotient
);

  logic [4:0]  count;
  logic        lead;
  logic [15:0] remainder;
  logic [16:0] trial;
  logic [15:0] reduced;
  logic        fits;

  // restoring division of 2^24: the dividend has a single one, shifted in first
  assign trial = {remainder, lead};
  assign reduced = 16'(trial - {1'b0, divisor});
  assign fits = (trial >= {1'b0, divisor});

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= 16'd0;
      lead <= 1'b1;
    end else if (busy) begin
      remainder <= fits ? reduced : trial[15:0];
      quotient <= {quotient[23:0], fits};
      lead <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= 5'd0;
    end else if (start) begin
      busy <= 1'b1;
      count <= 5'd0;
    end else if (busy) begin
      count <= count + 5'd1;
      if (count == 5'd24) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
