module vsc_lane #(
  parameter int LANE = 0
) (
  input  logic                      clk,
  input  logic                      start,
  input  logic [15:0]               b0,
  input  logic [9:0]                db,
  input  logic [11:0]               stride,
  input  logic [5:0]                gb0,
  input  logic [1:0][3:0][1:0][7:0] window,
  input  logic [7:0]                rf,
  input  logic [7:0]                f,
  output logic [7:0]                voxel
);

  logic [15:0]                   b_q;
  logic [1:0]                    offset_q;
  logic [7:0]                    bf_q [1:4];
  logic [1:0][1:0][1:0][7:0]     samples;
  logic [1:0][1:0][7:0]          sample_q;
  logic [1:0][1:0][8:0]          sample_difference_q;
  logic [1:0][1:0][7:0]          range_blend;
  logic [1:0][7:0]               range_q;
  logic [1:0][8:0]               range_difference_q;
  logic [1:0][7:0]               beam_blend;
  logic [7:0]                    beam_q;
  logic [8:0]                    beam_difference_q;
  logic [7:0]                    frame_blend;

  // incremental beam coordinate
  always_ff @(posedge clk) begin
    if (start) begin
      b_q <= b0 + 16'(LANE) * 16'(db);
    end else begin
      b_q <= b_q + 16'(stride);
    end
  end

  // beam offset within the window and beam fraction
  always_ff @(posedge clk) begin
    offset_q <= 2'(b_q[15:10] - gb0);
    bf_q[1] <= b_q[9:2];
    bf_q[2] <= bf_q[1];
    bf_q[3] <= bf_q[2];
    bf_q[4] <= bf_q[3];
  end

  // sample select, offset 3 never occurs for a voxel of the segment
  always_comb begin
    for (int frame = 0; frame < 2; frame++) begin
      case (offset_q)
        2'd0: samples[frame] = window[frame][1:0];
        2'd1: samples[frame] = window[frame][2:1];
        default: samples[frame] = window[frame][3:2];
      endcase
    end
  end

  // each blend level hands on its first input and the difference of its two inputs
  always_ff @(posedge clk) begin
    for (int frame = 0; frame < 2; frame++) begin
      for (int beam = 0; beam < 2; beam++) begin
        sample_q[frame][beam] <= samples[frame][beam][0];
        sample_difference_q[frame][beam] <= {1'b0, samples[frame][beam][1]} - {1'b0, samples[frame][beam][0]};
      end
    end
  end

  // range blends
  for (genvar frame = 0; frame < 2; frame++) begin : g_frame
    for (genvar beam = 0; beam < 2; beam++) begin : g_beam
      vsc_lerp u_range (
        .clk        (clk),
        .a          (sample_q[frame][beam]),
        .difference (sample_difference_q[frame][beam]),
        .t          (rf),
        .y          (range_blend[frame][beam])
      );
    end
  end

  always_ff @(posedge clk) begin
    for (int frame = 0; frame < 2; frame++) begin
      range_q[frame] <= range_blend[frame][0];
      range_difference_q[frame] <= {1'b0, range_blend[frame][1]} - {1'b0, range_blend[frame][0]};
    end
  end

  // beam blends
  for (genvar frame = 0; frame < 2; frame++) begin : g_beam_blend
    vsc_lerp u_beam (
      .clk        (clk),
      .a          (range_q[frame]),
      .difference (range_difference_q[frame]),
      .t          (bf_q[4]),
      .y          (beam_blend[frame])
    );
  end

  always_ff @(posedge clk) begin
    beam_q <= beam_blend[0];
    beam_difference_q <= {1'b0, beam_blend[1]} - {1'b0, beam_blend[0]};
  end

  // frame blend
  vsc_lerp u_frame (
    .clk        (clk),
    .a          (beam_q),
    .difference (beam_difference_q),
    .t          (f),
    .y          (frame_blend)
  );

  always_ff @(posedge clk) begin
    voxel <= frame_blend;
  end

endmodule
