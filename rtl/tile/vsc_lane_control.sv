module vsc_lane_control (
  input  logic        clk,
  input  logic        lane_clk,
  input  logic        rst_n,

  input  logic        context_valid,
  input  logic [9:0]  context_db,
  input  logic [5:0]  context_gb0,
  input  logic [7:0]  context_rf,
  input  logic [7:0]  context_f,
  input  logic [2:0]  context_v0,
  input  logic [2:0]  context_nm1,
  input  logic        context_buffer,

  output logic        lane_enable,
  output logic        start,
  output logic [11:0] stride,
  output logic [5:0]  gb0,
  output logic        window_select,
  output logic [7:0]  rf,
  output logic [7:0]  f,

  output logic        pack_valid,
  output logic [1:0]  pack_step,
  output logic [2:0]  pack_v0,
  output logic [2:0]  pack_nm1
);

  // cycle of the first beam coordinate, counted from the command at the equalizer output,
  // chosen so that the word reaches the result register exactly Lt cycles after the command
  localparam int STAGES = 9;
  localparam int LANE_START = vsc_pkg::LT - vsc_pkg::T_SEG - STAGES;
  localparam int START_DELAY = LANE_START - 6;

  logic [START_DELAY-1:0] start_q;
  logic [STAGES-1:0]      valid_q;
  logic [1:0]             step_q [STAGES];
  logic [2:0]             v0_q [STAGES];
  logic [2:0]             nm1_q [STAGES];
  logic                   buffer_q [2];
  logic [7:0]             rf_q [3];
  logic [7:0]             f_q [7];

  // the window is complete in cycle 9 and the lane context is held up to cycle 8
  if (LANE_START < 8 || LANE_START > 9) begin : g_start_check
    $error("lane start cycle %0d does not fit Lt", LANE_START);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= '0;
    end else begin
      start_q <= START_DELAY'({start_q, context_valid});
    end
  end

  assign start = start_q[START_DELAY-1];

  // step counter, T_SEG voxel steps a segment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q[0] <= start || (valid_q[0] && step_q[0] != 2'(vsc_pkg::T_SEG - 1));
      valid_q[STAGES-1:1] <= valid_q[STAGES-2:0];
    end
  end

  always_ff @(posedge lane_clk) begin
    if (start) begin
      step_q[0] <= '0;
      v0_q[0] <= context_v0;
      nm1_q[0] <= context_nm1;
      buffer_q[0] <= context_buffer;
      rf_q[0] <= context_rf;
      f_q[0] <= context_f;
      stride <= 12'(vsc_pkg::LANES) * 12'(context_db);
      gb0 <= context_gb0;
    end else begin
      step_q[0] <= step_q[0] + 2'd1;
    end
    for (int stage = 1; stage < STAGES; stage++) begin
      step_q[stage] <= step_q[stage-1];
      v0_q[stage] <= v0_q[stage-1];
      nm1_q[stage] <= nm1_q[stage-1];
    end
    buffer_q[1] <= buffer_q[0];
    for (int stage = 1; stage < 3; stage++) begin
      rf_q[stage] <= rf_q[stage-1];
    end
    for (int stage = 1; stage < 7; stage++) begin
      f_q[stage] <= f_q[stage-1];
    end
  end

  assign window_select = buffer_q[1];
  assign rf = rf_q[2];
  assign f = f_q[6];

  assign pack_valid = valid_q[STAGES-1];
  assign pack_step = step_q[STAGES-1];
  assign pack_v0 = v0_q[STAGES-1];
  assign pack_nm1 = nm1_q[STAGES-1];

  // the packer takes the last stage one cycle after the lanes
  assign lane_enable = start || valid_q != '0;

endmodule
