module vsc_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic               vectoring,
  input  logic signed [23:0] x_in,
  input  logic signed [23:0] y_in,
  input  logic signed [17:0] z_in,
  output logic               busy,
  output logic               done,
  output logic signed [23:0] x_out,
  output logic signed [17:0] y_out,
  output logic signed [17:0] z_out
);

  logic               gclk;
  logic [3:0]         step;
  logic               mode;
  logic signed [23:0] x;
  logic signed [23:0] y;
  logic signed [17:0] z;
  logic signed [23:0] x_shift;
  logic signed [23:0] y_shift;
  logic [17:0]        angle;
  logic               turn;

  // iteration registers run only while a computation is in progress
  vsc_clock_gate u_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_comb begin
    case (step)
      4'd0:    angle = 18'd8192;
      4'd1:    angle = 18'd4836;
      4'd2:    angle = 18'd2555;
      4'd3:    angle = 18'd1297;
      4'd4:    angle = 18'd651;
      4'd5:    angle = 18'd326;
      4'd6:    angle = 18'd163;
      4'd7:    angle = 18'd81;
      4'd8:    angle = 18'd41;
      4'd9:    angle = 18'd20;
      4'd10:   angle = 18'd10;
      4'd11:   angle = 18'd5;
      4'd12:   angle = 18'd3;
      4'd13:   angle = 18'd1;
      4'd14:   angle = 18'd1;
      default: angle = 18'd0;
    endcase
  end

  // turn: x - (y >>> n), y + (x >>> n), z - atan; otherwise the opposite signs
  assign turn = mode ? y[23] : ~z[17];
  assign x_shift = x >>> step;
  assign y_shift = y >>> step;

  always_ff @(posedge gclk) begin
    if (start) begin
      mode <= vectoring;
      step <= 4'd0;
      x <= x_in;
      y <= y_in;
      z <= z_in;
    end else begin
      step <= step + 4'd1;
      if (turn) begin
        x <= x - y_shift;
        y <= y + x_shift;
        z <= z - angle;
      end else begin
        x <= x + y_shift;
        y <= y - x_shift;
        z <= z + angle;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && (step == 4'd15);
      if (start) begin
        busy <= 1'b1;
      end else if (step == 4'd15) begin
        busy <= 1'b0;
      end
    end
  end

  assign x_out = x;
  assign y_out = y[17:0];
  assign z_out = z;

endmodule
