module vsc_latency_equalizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  index,
  input  logic        in_valid,
  input  logic        in_cmd,
  input  logic [1:0]  in_tile,
  input  logic [45:0] in_payload,
  output logic        out_valid,
  output logic        out_cmd,
  output logic [45:0] out_payload
);

  localparam int DEPTH = 6;

  logic             take;
  logic [DEPTH-1:0] valid_q;
  logic [DEPTH-1:0] cmd_q;
  logic [45:0]      payload_q [DEPTH];

  // frame updates go to every tile, segments only to their own
  assign take = in_valid && (in_cmd == vsc_pkg::SD_FRAME_UPDATE || in_tile == index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[DEPTH-2:0], take};
    end
  end

  always_ff @(posedge clk) begin
    cmd_q <= {cmd_q[DEPTH-2:0], in_cmd};
    payload_q[0] <= in_payload;
    for (int stage = 1; stage < DEPTH; stage++) begin
      payload_q[stage] <= payload_q[stage-1];
    end
  end

  // tap at 2 * (3 - index) cycles
  always_comb begin
    case (index)
      2'd0: begin
        out_valid = valid_q[5];
        out_cmd = cmd_q[5];
        out_payload = payload_q[5];
      end
      2'd1: begin
        out_valid = valid_q[3];
        out_cmd = cmd_q[3];
        out_payload = payload_q[3];
      end
      2'd2: begin
        out_valid = valid_q[1];
        out_cmd = cmd_q[1];
        out_payload = payload_q[1];
      end
      default: begin
        out_valid = take;
        out_cmd = in_cmd;
        out_payload = in_payload;
      end
    endcase
  end

endmodule
