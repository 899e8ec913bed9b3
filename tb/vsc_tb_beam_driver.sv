module vsc_tb_beam_driver (
  input  logic        clk,
  input  logic        abort,
  input  logic        beam_ready,
  output logic [63:0] beam_data,
  output logic        beam_valid,
  output logic        beam_first,
  output logic        beam_last,
  output logic [15:0] motor_angle,
  output logic        motor_dir,
  output logic        motor_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS = 1920;
  localparam int HOLD = 0;
  localparam int SCRAMBLE = 1;
  localparam int ON_READY = 2;

  logic [7:0] c0 = 8'd0;
  logic [7:0] c1 = 8'd0;
  logic [7:0] c2 = 8'd0;
  logic [7:0] c3 = 8'd0;
  int bubble_permille = 0;
  int held_cycles = 0;
  int held_fans = 0;
  int words_sent = 0;
  bit storm_started = 1'b0;
  logic ready_seen = 1'b0;
  longint edges = 0;

  // motor sample at rising edge mark_edge, kept for the next fan, which comes with motor_valid low
  longint mark_edge = -1;
  logic [15:0] mark_angle;
  logic mark_dir;
  bit keep_motor = 1'b0;

  // another valid motor sample in the cycle after a steady fan's first word
  bit late_pending = 1'b0;
  logic [15:0] late_angle;
  logic late_dir;

  // inputs change on falling edges and beam_ready is taken at rising edges
  always @(posedge clk) begin
    ready_seen <= beam_ready;
    edges++;
  end

  initial begin
    beam_data = '0;
    beam_valid = 1'b0;
    beam_first = 1'b0;
    beam_last = 1'b0;
    motor_angle = '0;
    motor_dir = 1'b0;
    motor_valid = 1'b0;
  end

  function automatic logic [7:0] sample(input int number, input int beam, input int range_index);
    int value;
    value = int'(c0) * number + int'(c1) * beam + int'(c2) * range_index;
    value += int'(c3) * ((beam * range_index) >> 4);
    return value[7:0];
  endfunction

  function automatic logic [63:0] fan_word(input int number, input int index);
    logic [63:0] data;
    int beam;
    int word;
    beam = index / 32;
    word = index % 32;
    for (int s = 0; s < 8; s++) begin
      data[8 * s +: 8] = sample(number, beam, 8 * word + s);
    end
    return data;
  endfunction

  task automatic motor_sample(input logic [15:0] angle, input logic direction);
    motor_valid = 1'b1;
    motor_angle = angle;
    motor_dir = direction;
  endtask

  // the level set at a falling edge is taken at rising edge edges + 1
  task automatic scramble_motor();
    if (late_pending) begin
      motor_sample(late_angle, late_dir);
      late_pending = 1'b0;
    end else if (mark_edge > 0 && edges + 1 == mark_edge) begin
      motor_sample(mark_angle, mark_dir);
      mark_edge = -1;
      keep_motor = 1'b1;
    end else if (mark_edge > 0 && edges + 2 == mark_edge) begin
      motor_sample(mark_angle ^ 16'h0155, !mark_dir);
    end else begin
      motor_valid = keep_motor ? 1'b0 : 1'($urandom_range(0, 1));
      motor_angle = 16'($urandom);
      motor_dir = 1'($urandom_range(0, 1));
    end
  endtask

  // other valid motor samples, one a cycle up to the falling edge before the fan is presented,
  // and one more in the cycle after its first word
  task automatic motor_lead(input logic [15:0] angle, input logic direction, input int cycles);
    for (int n = 1; n <= cycles; n++) begin
      motor_sample(angle + 16'(100 * n), !direction);
      @(posedge clk);
      @(negedge clk);
    end
    late_angle = angle - 16'd100;
    late_dir = !direction;
    late_pending = 1'b1;
  endtask

  task automatic stop();
    beam_valid = 1'b0;
    beam_first = 1'b0;
    beam_last = 1'b0;
    motor_valid = 1'b0;
  endtask

  // one word, offered until accepted, with the motor inputs changed while it waits by the rule
  task automatic offer(input logic [63:0] data, input bit first, input bit last, input int rule,
                       input logic [15:0] angle, input logic direction, output int wait_cycles,
                       output bit aborted);
    beam_valid = 1'b1;
    beam_first = first;
    beam_last = last;
    beam_data = data;
    wait_cycles = 0;
    aborted = 1'b0;
    forever begin
      @(negedge clk);
      if (abort) begin
        stop();
        aborted = 1'b1;
        return;
      end
      if (ready_seen) begin
        words_sent++;
        return;
      end
      wait_cycles++;

      // beam_ready is a register, so its level now is what the next edge takes
      if (rule == SCRAMBLE || (rule == ON_READY && !beam_ready)) begin
        scramble_motor();
      end else if (rule == ON_READY) begin
        motor_sample(angle, direction);
      end
    end
  endtask

  task automatic bubble(output bit aborted);
    aborted = 1'b0;
    if (bubble_permille > 0 && $urandom_range(0, 999) < bubble_permille) begin
      beam_valid = 1'b0;
      beam_first = 1'b0;
      beam_last = 1'b0;
      beam_data = 64'($urandom) << 32 | 64'($urandom);
      repeat ($urandom_range(1, 4)) begin
        @(negedge clk);
        if (abort) begin
          stop();
          aborted = 1'b1;
          return;
        end
      end
    end
  endtask

  // one fan, where steady starts at once and keeps the motor sample until the first word goes;
  // restart_word, no_first and storm_words make the bad fans
  task automatic send_fan(input int number, input logic [15:0] angle, input logic direction,
                          input int last_word, input bit steady, input int restart_word,
                          input bit no_first, input int storm_words, output bit aborted);
    int wait_cycles;
    int rule;
    aborted = 1'b0;
    if (!steady) begin
      @(negedge clk);
    end

    // abandoned start, presented at another angle and carrying another fan's data
    if (restart_word > 0) begin
      motor_sample(angle ^ 16'h0155, direction);
      for (int index = 0; index < restart_word; index++) begin
        offer(fan_word(number + 1, index), index == 0, 1'b0, steady ? HOLD : SCRAMBLE, angle, direction,
              wait_cycles, aborted);
        if (aborted) begin
          return;
        end
        scramble_motor();
        bubble(aborted);
        if (aborted) begin
          return;
        end
      end
    end

    // motor sample, either in the presentation cycle or a few cycles before it, or the one kept
    if (keep_motor) begin
      motor_valid = 1'b0;
      motor_angle = 16'($urandom);
      motor_dir = 1'($urandom_range(0, 1));
    end else begin
      motor_sample(angle, direction);
    end
    if (!steady && !keep_motor && restart_word == 0 && !no_first && storm_words <= 1
        && $urandom_range(0, 1) == 1) begin
      @(negedge clk);
      repeat ($urandom_range(0, 3)) begin
        motor_valid = 1'b0;
        motor_angle = 16'($urandom);
        motor_dir = 1'($urandom_range(0, 1));
        @(negedge clk);
      end
      motor_valid = 1'b0;
      motor_angle = 16'($urandom);
      motor_dir = 1'($urandom_range(0, 1));
    end
    if (steady || keep_motor || restart_word > 0 || storm_words > 1) begin
      rule = HOLD;
    end else if (no_first) begin
      rule = ON_READY;
    end else begin
      rule = SCRAMBLE;
    end

    // every first word of a run is a new presentation, so the motor inputs stay put
    for (int n = 1; n < storm_words; n++) begin
      offer(fan_word(number, 0), 1'b1, 1'b0, rule, angle, direction, wait_cycles, aborted);
      if (aborted) begin
        return;
      end
      storm_started = 1'b1;
    end

    for (int index = 0; index < WORDS; index++) begin
      offer(fan_word(number, index), index == 0 && !no_first, index == last_word, index == 0 ? rule : HOLD,
            angle, direction, wait_cycles, aborted);
      if (aborted) begin
        return;
      end
      if (index == 0) begin
        keep_motor = 1'b0;
        if (wait_cycles > 0) begin
          held_fans++;
        end
        if (wait_cycles > held_cycles) begin
          held_cycles = wait_cycles;
        end
      end
      scramble_motor();
      if (index < WORDS - 1) begin
        bubble(aborted);
        if (aborted) begin
          return;
        end
      end
    end
    stop();
  endtask

endmodule
