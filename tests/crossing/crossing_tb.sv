`timescale 1ns / 1ps

module crossing_tb;

  localparam int WIDTH = 16;
  localparam int min_accesses = 10000;
  localparam int min_taken_resets = 3000;
  localparam realtime stuck_limit = 20us;
  localparam int reported = 3;

  localparam int clock_stream = 0;
  localparam int bus_stream = 1;
  localparam int core_stream = 2;
  localparam int reset_stream = 3;

  logic             hclk = 1'b0;
  logic             clk = 1'b0;
  logic             hresetn = 1'b0;
  logic             rst_n = 1'b0;
  logic             rst_core_n;
  logic [1:0]       settle;
  logic             settled;
  logic             start = 1'b0;
  logic [WIDTH-1:0] data_in = '0;
  logic             busy;
  logic             done;
  logic             take;
  logic             finish;
  logic [WIDTH-1:0] data_held;
  logic             tilt_finish;

  string       form;
  bit          tilt;
  int unsigned seed;
  realtime     clk_period;
  realtime     hclk_period;
  int          run_us;
  int unsigned state [4];

  vsc_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (1'b0),
    .rst_sync_n (rst_core_n)
  );

  vsc_commit_crossing #(
    .WIDTH (WIDTH)
  ) u_crossing (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .settled   (settled),
    .start     (start),
    .data_in   (data_in),
    .busy      (busy),
    .done      (done),
    .clk       (clk),
    .rst_n     (rst_core_n),
    .take      (take),
    .finish    (finish),
    .data_held (data_held)
  );

  // settle count of the register file
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      settle <= 2'd0;
    end else if (!settled) begin
      settle <= settle + 2'd1;
    end
  end

  assign settled = (settle == 2'd3);

  // each process draws from a xorshift state of its own, so that a seed gives the same run
  // whatever order the simulator wakes the processes in
  function automatic int unsigned random_word(int stream);
    int unsigned x;
    x = state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    state[stream] = x;
    return x;
  endfunction

  function automatic int unsigned random_below(int stream, int unsigned limit);
    return random_word(stream) % limit;
  endfunction

  // counts
  int accesses = 0;
  int ends = 0;
  int takes = 0;
  int core_resets = 0;
  int waiting_resets = 0;
  int taken_resets = 0;
  int stale_end = 0;
  int lost = 0;
  int take_after_end = 0;
  int unstable = 0;
  int torn = 0;
  realtime longest = 0;

  // access in progress
  logic [WIDTH-1:0] access_data;
  bit               access_taken = 1'b0;
  bit               access_issued = 1'b0;
  realtime          access_begin = 0;
  logic             busy_before = 1'b0;
  realtime          data_change = 0;
  realtime          last_end = 0;

  always @(data_held) data_change = $realtime;
  always @(negedge busy) last_end = $realtime;

  // values are read before the edge acts, so an access begins where start meets busy low and
  // ends at the edge after busy fell
  always @(posedge hclk) begin
    if (busy_before && !busy) begin
      ends++;
      if ($realtime - access_begin > longest) longest = $realtime - access_begin;
      if (!access_taken) begin
        stale_end++;
        if (stale_end <= reported)
          $display("CROSSING stale end at %0t: no take of %h since %0t", last_end, access_data, access_begin);
      end
      if (tilt && !access_issued) begin
        lost++;
        if (lost <= reported)
          $display("CROSSING lost at %0t: %h ended unread since %0t", last_end, access_data, access_begin);
      end
    end
    if (hresetn && start && !busy) begin
      accesses++;
      access_data = data_in;
      access_taken = 1'b0;
      access_issued = 1'b0;
      access_begin = $realtime;
    end
    busy_before = busy;
  end

  // the core reads a commit at its take and finishes it there. A tilt access is read when it
  // issues, at its take or up to seven cycles later behind a lookup, and finishes three cycles
  // after that
  int issue_wait = -1;
  int finish_wait = 0;

  assign finish = tilt ? tilt_finish : take;

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      issue_wait = -1;
      finish_wait = 0;
      tilt_finish <= 1'b0;
    end else begin
      tilt_finish <= 1'b0;
      if (finish_wait > 0) begin
        finish_wait--;
        if (finish_wait == 0) tilt_finish <= 1'b1;
      end
      if (issue_wait > 0) issue_wait--;

      if (take) begin
        takes++;
        if (!busy) begin
          take_after_end++;
          if (take_after_end <= reported)
            $display("CROSSING take after the end at %0t: %h, busy fell at %0t", $realtime, data_held,
                     last_end);
        end else if (data_held === access_data) begin
          access_taken = 1'b1;
        end
        if ($realtime - data_change < 2 * clk_period) begin
          unstable++;
          if (unstable <= reported)
            $display("CROSSING unstable at %0t: held data changed at %0t", $realtime, data_change);
        end
        issue_wait = (tilt && random_below(core_stream, 4) == 0) ? random_below(core_stream, 8) : 0;
      end

      if (issue_wait == 0) begin
        issue_wait = -1;
        finish_wait = 2;
        if (busy && data_held === access_data) access_issued = 1'b1;
        if ($realtime - data_change < clk_period) begin
          torn++;
          if (torn <= reported)
            $display("CROSSING torn at %0t: held data changed at %0t", $realtime, data_change);
        end
      end
    end
  end

  // verdict
  function automatic void verdict();
    string counts;
    string shortfall;
    int faults;
    counts = $sformatf({"form %s seed %0d clk %0.3f hclk %0.3f: accesses %0d ends %0d takes %0d ",
                        "core resets %0d (%0d after a take, %0d waiting) longest %0.1f ns ",
                        "stale_end %0d lost %0d take_after_end %0d unstable %0d torn %0d"},
                       form, seed, clk_period, hclk_period, accesses, ends, takes, core_resets,
                       taken_resets, waiting_resets, longest, stale_end, lost, take_after_end,
                       unstable, torn);
    faults = stale_end + lost + take_after_end + unstable + torn;
    shortfall = "";
    if (accesses < min_accesses)
      shortfall = {shortfall, $sformatf(", fewer than %0d accesses", min_accesses)};
    if (taken_resets < min_taken_resets)
      shortfall = {shortfall, $sformatf(", fewer than %0d core resets after a take", min_taken_resets)};
    if (longest > stuck_limit || (busy && $realtime - access_begin > stuck_limit))
      shortfall = {shortfall, $sformatf(", an access open for over %0.0f ns", stuck_limit)};
    if (faults == 0 && shortfall == "") begin
      $display("CROSSING PASS %s", counts);
    end else begin
      $error("CROSSING FAIL %s%s", counts, shortfall);
    end
  endfunction

  initial begin
    // settings
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("form=%s", form)) form = "commit";
    if (form != "commit" && form != "tilt") $fatal(1, "CROSSING FAIL unknown form %s", form);
    tilt = (form == "tilt");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("clk_period=%f", clk_period)) clk_period = 6.666;
    if (!$value$plusargs("hclk_period=%f", hclk_period)) hclk_period = 16.666;
    if (!$value$plusargs("run_us=%d", run_us)) run_us = 5000;
    for (int i = 0; i < 4; i++) begin
      state[i] = (seed + 1) * 32'h9e37_79b9 ^ (i + 1) * 32'h85eb_ca6b;
      if (state[i] == 0) state[i] = 1;
    end

    fork
      // clocks
      begin
        #(random_below(clock_stream, 8000) * 1ps + 1ns);
        forever #(clk_period / 2) clk = ~clk;
      end

      begin
        #(random_below(clock_stream, 16000) * 1ps + 1ns);
        forever #(hclk_period / 2) hclk = ~hclk;
      end

      // bus writes
      begin
        repeat (2) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
        forever begin
          @(negedge hclk);
          start = random_below(bus_stream, 4) == 0 && !(tilt && busy);
          data_in = WIDTH'(random_word(bus_stream));
        end
      end

      // core reset pulses
      begin
        #20ns;
        rst_n = 1'b1;
        forever begin
          #(random_below(reset_stream, 400000) * 1ps);
          rst_n = 1'b0;
          core_resets++;
          if (busy && access_taken) taken_resets++;
          else if (busy) waiting_resets++;
          case (random_below(reset_stream, 4))
            0: #1ns;
            1: #((1 + random_below(reset_stream, 10000)) * 1ps);
            2: #((1 + random_below(reset_stream, 60000)) * 1ps);
            default: #((1 + random_below(reset_stream, 300000)) * 1ps);
          endcase
          rst_n = 1'b1;
        end
      end
    join_none

    // run
    #(run_us * 1us);
    verdict();
    $finish;
  end

endmodule
