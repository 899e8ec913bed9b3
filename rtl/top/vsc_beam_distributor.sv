module vsc_beam_distributor (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] beam_data,
  input  logic        beam_valid,
  input  logic        beam_ready,
  input  logic        beam_first,
  input  logic        beam_last,

  input  logic [1:0]  fill_slot,
  output logic        fan_start,
  output logic        fan_end,

  output logic        dist_bw_valid,
  output logic [3:0]  dist_bw_mask,
  output logic [1:0]  dist_bw_slot,
  output logic [5:0]  dist_bw_beam,
  output logic [4:0]  dist_bw_word,
  output logic [63:0] dist_bw_data,

  output logic        fan_err,
  output logic        fan_bad
);

  logic [5:0] beam_count;
  logic [4:0] word_count;
  logic [5:0] beam;
  logic [4:0] word;
  logic       accept;
  logic       last_word;
  logic       restart;
  logic       fault;
  logic       fan_fault;
  logic       fan_open;

  // beam_first restarts the count at beam 0 word 0
  assign beam = beam_first ? 6'd0 : beam_count;
  assign word = beam_first ? 5'd0 : word_count;
  assign accept = beam_valid && beam_ready;
  assign last_word = (beam == 6'd59) && (word == 5'd31);

  assign fan_open = (beam_count == 6'd0) && (word_count == 5'd0);
  assign fan_start = accept && (beam_first || fan_open);
  assign fan_end = accept && last_word;

  // bad fans: beam_last off the last word or missing there, a fan start without
  // beam_first, and a beam_first within a fan, which gives up the fan so far
  assign restart = accept && beam_first && !fan_open;
  assign fault = accept && ((beam_last && !last_word) || (fan_open && !beam_first));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_count <= 6'd0;
      word_count <= 5'd0;
    end else if (accept) begin
      if (last_word) begin
        beam_count <= 6'd0;
        word_count <= 5'd0;
      end else begin
        beam_count <= beam + {5'd0, (word == 5'd31)};
        word_count <= word + 5'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fan_fault <= 1'b0;
      fan_bad <= 1'b0;
      fan_err <= 1'b0;
    end else begin
      if (fan_end) begin
        fan_fault <= 1'b0;
      end else if (fan_start) begin
        fan_fault <= fault;
      end else if (fault) begin
        fan_fault <= 1'b1;
      end
      fan_bad <= restart || (fan_end && (fan_fault || fault || !beam_last));
      if (fan_bad) begin
        fan_err <= 1'b1;
      end
    end
  end

  // tile t keeps beams 15t to 15t + 15
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      dist_bw_mask[t] = (beam >= 6'(15 * t)) && (beam <= 6'(15 * t + 15));
    end
  end

  assign dist_bw_valid = accept;
  assign dist_bw_slot = fill_slot;
  assign dist_bw_beam = beam;
  assign dist_bw_word = word;
  assign dist_bw_data = beam_data;

endmodule
