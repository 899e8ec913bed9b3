module vsc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real HCLK_PERIOD = 16.666;
  localparam logic [15:0] CTRL = 16'h000;
  localparam logic [15:0] STATUS = 16'h004;
  localparam logic [31:0] STATUS_FIELDS = 32'h0000_ff0f;
  localparam logic [31:0] CORE_RESET = 32'h0000_0004;
  localparam logic [15:0] TILT_CTRL = 16'h040;
  localparam logic [15:0] LAT_MIN = 16'h050;
  localparam logic [15:0] LAT_MAX = 16'h054;
  localparam int NORMAL_LAST = 1919;
  localparam int POLL_LIMIT = 4000;
  localparam int READ_HOLD = 8;
  localparam int WRITE_HOLD = 4;

  typedef struct {
    int          fan;
    string       kind;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
  } step_t;

  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
  } reg_write_t;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic ahb_hresetn = 1'b1;
  real period_ns = 6.666;

  // dut ports
  logic [63:0] beam_data;
  logic        beam_valid;
  logic        beam_ready;
  logic        beam_first;
  logic        beam_last;
  logic [15:0] motor_angle;
  logic        motor_dir;
  logic        motor_valid;
  logic [23:0] vs_rd_addr;
  logic        vs_rd_valid;
  logic        vs_rd_ready;
  logic [63:0] vs_rd_data;
  logic        vs_rd_data_valid;
  logic        vs_rd_data_ready;
  logic [23:0] vs_wr_addr;
  logic [63:0] vs_wr_data;
  logic [7:0]  vs_wr_mask;
  logic        vs_wr_valid;
  logic        vs_wr_ready;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic [7:0]  scan_out;
  logic        abort = 1'b0;
  logic        irq_seen = 1'b0;
  realtime     ahb_release_time = 0.0;

  // case
  string test;
  string folder;
  reg_write_t regs [$];
  reg_write_t regs_after [$];
  logic [15:0] fan_angle [$];
  logic        fan_dir [$];
  step_t steps [$];
  logic [23:0] expected_address [$];
  logic [63:0] expected_data [$];
  int expected_writes = 0;
  int reset_after = -1;
  int reset_cycles = 1;
  int idle_reset_cycles = 0;
  bit alongside = 1'b0;
  bit measure = 1'b0;
  int next_last_word = NORMAL_LAST;
  int next_restart_word = 0;
  bit next_no_first = 1'b0;
  int next_storm_words = 1;
  logic [15:0] collide_address;
  logic [31:0] collide_data;

  int errors = 0;
  longint cycle = 0;
  longint progress_cycle = 0;
  int progress_mark = 0;
  int watchdog_cycles = 0;
  int reset_outstanding = 0;

  assign ahb_hready = ahb_hreadyout;

  vsc_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .ahb_hresetn      (ahb_hresetn),
    .beam_data        (beam_data),
    .beam_valid       (beam_valid),
    .beam_ready       (beam_ready),
    .beam_first       (beam_first),
    .beam_last        (beam_last),
    .motor_angle      (motor_angle),
    .motor_dir        (motor_dir),
    .motor_valid      (motor_valid),
    .vs_rd_addr       (vs_rd_addr),
    .vs_rd_valid      (vs_rd_valid),
    .vs_rd_ready      (vs_rd_ready),
    .vs_rd_data       (vs_rd_data),
    .vs_rd_data_valid (vs_rd_data_valid),
    .vs_rd_data_ready (vs_rd_data_ready),
    .vs_wr_addr       (vs_wr_addr),
    .vs_wr_data       (vs_wr_data),
    .vs_wr_mask       (vs_wr_mask),
    .vs_wr_valid      (vs_wr_valid),
    .vs_wr_ready      (vs_wr_ready),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .ahb_irq          (ahb_irq),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  vsc_tb_ahb_master u_ahb (
    .hclk      (hclk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  vsc_tb_beam_driver u_beam (
    .clk         (clk),
    .abort       (abort),
    .beam_ready  (beam_ready),
    .beam_data   (beam_data),
    .beam_valid  (beam_valid),
    .beam_first  (beam_first),
    .beam_last   (beam_last),
    .motor_angle (motor_angle),
    .motor_dir   (motor_dir),
    .motor_valid (motor_valid)
  );

  vsc_tb_store u_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .vs_rd_addr       (vs_rd_addr),
    .vs_rd_valid      (vs_rd_valid),
    .vs_rd_ready      (vs_rd_ready),
    .vs_rd_data       (vs_rd_data),
    .vs_rd_data_valid (vs_rd_data_valid),
    .vs_rd_data_ready (vs_rd_data_ready),
    .vs_wr_addr       (vs_wr_addr),
    .vs_wr_data       (vs_wr_data),
    .vs_wr_mask       (vs_wr_mask),
    .vs_wr_valid      (vs_wr_valid),
    .vs_wr_ready      (vs_wr_ready)
  );

  vsc_tb_monitor u_monitor (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .ahb_hresetn      (ahb_hresetn),
    .beam_valid       (beam_valid),
    .beam_first       (beam_first),
    .beam_ready       (beam_ready),
    .vs_rd_addr       (vs_rd_addr),
    .vs_rd_valid      (vs_rd_valid),
    .vs_rd_ready      (vs_rd_ready),
    .vs_rd_data_ready (vs_rd_data_ready),
    .vs_wr_addr       (vs_wr_addr),
    .vs_wr_data       (vs_wr_data),
    .vs_wr_mask       (vs_wr_mask),
    .vs_wr_valid      (vs_wr_valid),
    .vs_wr_ready      (vs_wr_ready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_irq          (ahb_irq)
  );

  // clocks, hclk started at an odd offset
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(3.217);
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  always @(posedge clk) begin
    cycle++;
  end

  always @(posedge hclk) begin
    irq_seen <= ahb_irq;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%t bench: %s", $realtime, message);
    end
  endfunction

  // case files

  function automatic int open_case(input string name, input bit required);
    int fd;
    fd = $fopen({folder, "/", name}, "r");
    if (fd == 0 && required) begin
      fail($sformatf("cannot open %s/%s", folder, name));
    end
    return fd;
  endfunction

  function automatic void read_regs(input string name, ref reg_write_t list [$]);
    int fd;
    int count;
    string line;
    reg_write_t entry;
    fd = open_case(name, 1'b1);
    if (fd == 0) begin
      return;
    end
    while ($fgets(line, fd) > 0) begin
      count = $sscanf(line, "%h %h", entry.address, entry.data);
      if (count == 2) begin
        list.push_back(entry);
      end
    end
    $fclose(fd);
  endfunction

  function automatic void load_case();
    int fd;
    int count;
    string line;
    logic [15:0] angle;
    logic [3:0] direction;
    logic [23:0] address;
    logic [63:0] data;
    logic [7:0] c [4];
    int first;
    int last;
    int value [7];
    step_t step;

    read_regs("regs.txt", regs);

    fd = open_case("fans.txt", 1'b1);
    if (fd != 0) begin
      while ($fgets(line, fd) > 0) begin
        if ($sscanf(line, "%h %h", angle, direction) == 2) begin
          fan_angle.push_back(angle);
          fan_dir.push_back(direction[0]);
        end
      end
      $fclose(fd);
    end

    fd = open_case("pattern.txt", 1'b1);
    if (fd != 0) begin
      void'($fscanf(fd, "%h %h %h %h", c[0], c[1], c[2], c[3]));
      u_beam.c0 = c[0];
      u_beam.c1 = c[1];
      u_beam.c2 = c[2];
      u_beam.c3 = c[3];
      $fclose(fd);
    end

    fd = open_case("expected.txt", 1'b1);
    if (fd != 0) begin
      while ($fgets(line, fd) > 0) begin
        if ($sscanf(line, "%h %h", address, data) == 2) begin
          expected_address.push_back(address);
          expected_data.push_back(data);
          u_store.expected[address] = 1'b1;
        end
      end
      $fclose(fd);
    end

    fd = open_case("writes.txt", 1'b1);
    if (fd != 0) begin
      void'($fscanf(fd, "%d", expected_writes));
      $fclose(fd);
    end

    fd = open_case("steps.txt", 1'b0);
    if (fd != 0) begin
      while ($fgets(line, fd) > 0) begin
        step.a = '0;
        step.b = '0;
        step.c = '0;
        count = $sscanf(line, "%h %s %h %h %h", step.fan, step.kind, step.a, step.b, step.c);
        if (count == 5) begin
          steps.push_back(step);
        end else if (line.len() > 1) begin
          fail({"step line not understood: ", line});
        end
      end
      $fclose(fd);
    end

    fd = open_case("store.txt", 1'b0);
    if (fd != 0) begin
      count = $fscanf(fd, "%d %d %d %d %d %d %d", value[0], value[1], value[2], value[3],
                      value[4], value[5], value[6]);
      if (count == 7) begin
        u_store.latency_min = value[0];
        u_store.latency_max = value[1];
        u_store.rd_stall_permille = value[2];
        u_store.rd_stall_max = value[3];
        u_store.wr_stall_permille = value[4];
        u_store.wr_stall_max = value[5];
        u_store.single_queue = value[6] != 0;
      end
      $fclose(fd);
    end

    fd = open_case("order.txt", 1'b1);
    if (fd != 0) begin
      while ($fgets(line, fd) > 0) begin
        if ($sscanf(line, "%h %h", address, first) == 2) begin
          u_store.order_address.push_back(address);
          u_store.order_gap.push_back(first);
        end
      end
      $fclose(fd);
      u_store.load_order();
    end

    fd = open_case("reset.txt", 1'b0);
    if (fd != 0) begin
      void'($fscanf(fd, "%h %d %d", reset_after, reset_cycles, idle_reset_cycles));
      $fclose(fd);
      read_regs("regs_after.txt", regs_after);
    end

    fd = open_case("measure.txt", 1'b0);
    if (fd != 0) begin
      if ($fscanf(fd, "%d %d", first, last) == 2) begin
        measure = 1'b1;
        u_store.measure_first = first;
        u_store.measure_last = last;
      end
      $fclose(fd);
    end
  endfunction

  // register access

  task automatic poll_status(input int bit_index);
    logic [31:0] value;
    for (int n = 0; n < POLL_LIMIT; n++) begin
      u_ahb.read(STATUS, value);
      if (!value[bit_index]) begin
        return;
      end
    end
    fail($sformatf("STATUS bit %0d stays set", bit_index));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input bit poll);
    u_ahb.write(address, data);
    if (poll && address == TILT_CTRL) begin
      poll_status(1);
    end
    if (poll && address == CTRL && data[1]) begin
      poll_status(0);
    end
  endtask

  task automatic run_regs(ref reg_write_t list [$]);
    foreach (list[n]) begin
      write_register(list[n].address, list[n].data, 1'b1);
    end
  endtask

  task automatic poll_register(input logic [15:0] address, input logic [31:0] data, input logic [31:0] mask);
    logic [31:0] value;
    for (int n = 0; n < POLL_LIMIT; n++) begin
      u_ahb.read(address, value);
      if (((value ^ data) & mask) == 0) begin
        return;
      end
    end
    fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, data, mask));
  endtask

  task automatic poll_irq(input logic level);
    for (int n = 0; n < POLL_LIMIT; n++) begin
      @(posedge hclk);
      if (irq_seen === level) begin
        return;
      end
    end
    fail($sformatf("ahb_irq stays %b", irq_seen));
  endtask

  // the next transfer's address phase starts with the release, so the slave sees both at one edge.
  // Alongside a fan, the clk side is also checked at the first clk edge after the release.
  task automatic ahb_reset_pulse(input int position);
    longint release_ps;
    longint first_edge;
    int bubbles;
    @(negedge hclk);
    ahb_hresetn = 1'b0;
    if (alongside) begin
      bubbles = u_beam.bubble_permille;
      u_beam.bubble_permille = 0;
      release_ps = longint'($realtime * 1000.0) + 8 * longint'(HCLK_PERIOD * 500.0);
      first_edge = (release_ps + clock_half_ps()) / (2 * clock_half_ps()) + 1;
      if (position + 1 < fan_angle.size()) begin
        u_beam.mark_angle = fan_angle[position + 1];
        u_beam.mark_dir = fan_dir[position + 1];
        u_beam.mark_edge = first_edge;
      end
      fork
        first_clk_cycle(first_edge, position, bubbles);
      join_none
    end
    repeat (4) begin
      @(negedge hclk);
    end
    ahb_hresetn = 1'b1;
    ahb_release_time = $realtime;
    u_ahb.free_at = $realtime;
    fork
      first_hclk_cycle();
    join_none
  endtask

  // clk rises at odd multiples of the half period, which the simulator rounds to picoseconds
  function automatic longint clock_half_ps();
    return longint'(period_ns * 500.0);
  endfunction

  // interrupt status and enable are back at reset, so ahb_irq is low at the first hclk edge
  task automatic first_hclk_cycle();
    @(posedge hclk);
    if (ahb_irq !== 1'b0) begin
      fail($sformatf("ahb_irq is %b at the first hclk edge after the AHB-Lite reset, expected 0", ahb_irq));
    end
  endtask

  // the store holds reads over the last eight cycles before the first clk edge after the release
  // and writes over the last four, so that both wait there, and then takes both and offers read
  // data. The old-word queue cannot be full while fewer than 16 returns taken are unwritten,
  // because in a sweep that reads a word takes its old word before it is written.
  task automatic first_clk_cycle(input longint first_edge, input int position, input int bubbles);
    string where = "at the first clk edge after the AHB-Lite reset";
    int unwritten;
    while (cycle < first_edge - READ_HOLD - 2) begin
      @(negedge clk);
    end
    u_store.hold_reads = int'(first_edge - 2 - cycle);
    while (cycle < first_edge - WRITE_HOLD - 2) begin
      @(negedge clk);
    end
    u_store.hold_writes = int'(first_edge - 2 - cycle);
    if (cycle > first_edge - 3) begin
      fail($sformatf("clk edge %0d after the AHB-Lite reset is too close to plan for", first_edge));
    end
    while (cycle < first_edge - 2) begin
      @(negedge clk);
    end
    u_store.answer_now = 1'b1;
    @(negedge clk);
    unwritten = u_store.taken - u_store.writes;
    @(posedge clk);

    if (ahb_hresetn !== 1'b1 || $realtime - ahb_release_time > period_ns) begin
      fail({"the clk edge planned ", where, " is not"});
    end
    if (beam_valid !== 1'b1 || beam_ready !== 1'b1) begin
      fail($sformatf("beam_valid %b beam_ready %b within a fan %s, expected both 1", beam_valid, beam_ready,
                     where));
    end
    if (vs_rd_data_valid !== 1'b1) begin
      fail({"no read outstanding to answer ", where});
    end else if (vs_rd_data_ready !== 1'b1) begin
      fail($sformatf("read data refused %s with %0d returns unwritten%s", where, unwritten,
                     unwritten < 16 ? "" : ", so the old-word queue may be full and the check cannot be made"));
    end
    if (vs_rd_valid !== 1'b1 || vs_rd_ready !== 1'b1) begin
      fail($sformatf("vs_rd_valid %b vs_rd_ready %b %s, expected a read taken", vs_rd_valid, vs_rd_ready,
                     where));
    end
    if (vs_wr_valid !== 1'b1 || vs_wr_ready !== 1'b1) begin
      fail($sformatf("vs_wr_valid %b vs_wr_ready %b %s, expected a write taken", vs_wr_valid, vs_wr_ready,
                     where));
    end
    if (position + 1 < fan_angle.size() && (motor_valid !== 1'b1 || motor_angle !== fan_angle[position + 1]
                                            || motor_dir !== fan_dir[position + 1])) begin
      fail({"the next fan's motor sample is not driven ", where});
    end
    $display("%t bench: first clk edge after ahb_hresetn, %0d reads outstanding, %0d returns unwritten",
             $realtime, u_store.outstanding, unwritten);
    u_beam.bubble_permille = bubbles;
  endtask

  task automatic wait_writes(input int count);
    while (u_store.writes < count && !abort) begin
      @(posedge clk);
    end
  endtask

  // steps of one position with indices from first up to last
  task automatic run_steps(input int position, input int first, input int last);
    logic [31:0] value;
    for (int n = first; n < last && n < steps.size(); n++) begin
      if (steps[n].fan != position || abort) begin
        continue;
      end
      case (steps[n].kind)
        "w": write_register(steps[n].a[15:0], steps[n].b, 1'b1);
        "x": write_register(steps[n].a[15:0], steps[n].b, 1'b0);
        "r": begin
          u_ahb.read(steps[n].a[15:0], value);
          if (((value ^ steps[n].b) & steps[n].c) != 0) begin
            fail($sformatf("register %h reads %h, expected %h under mask %h", steps[n].a[15:0], value,
                           steps[n].b, steps[n].c));
          end
        end
        "p": poll_register(steps[n].a[15:0], steps[n].b, steps[n].c);
        "e": u_ahb.expect_error(1'b1, steps[n].a[15:0], steps[n].b, steps[n].c[2:0]);
        "f": u_ahb.expect_error(1'b0, steps[n].a[15:0], '0, steps[n].b[2:0]);
        "b": begin
          u_ahb.write_read(steps[n].a[15:0], steps[n].b, value);
          if (value != steps[n].c) begin
            fail($sformatf("register %h reads back %h after a pipelined write, expected %h",
                           steps[n].a[15:0], value, steps[n].c));
          end
        end
        "s": wait_writes(int'(steps[n].a));
        "h": ahb_reset_pulse(position);
        "i": poll_irq(steps[n].a[0]);
        "l": next_last_word = int'(steps[n].a);
        "g": next_restart_word = int'(steps[n].a);
        "n": next_no_first = 1'b1;
        "c": begin
          collide_address = steps[n].a[15:0];
          collide_data = steps[n].b;
          next_storm_words = int'(steps[n].c);
        end
        "t": u_store.hold_writes = int'(steps[n].a);
        "u": u_store.hold_reads = int'(steps[n].a);
        "d": begin
          repeat (int'(steps[n].a)) begin
            @(negedge hclk);
          end
          u_ahb.free_at = $realtime;
        end
        "a": ;
        default: fail({"unknown step kind ", steps[n].kind});
      endcase
    end
  endtask

  // a register write that starts while a run of first words keeps the tilt tables busy
  task automatic collide_write();
    wait (u_beam.storm_started || abort);
    if (!abort) begin
      write_register(collide_address, collide_data, 1'b1);
    end
  endtask

  function automatic int alongside_step(input int position);
    foreach (steps[n]) begin
      if (steps[n].fan == position && steps[n].kind == "a") begin
        return n;
      end
    end
    return -1;
  endfunction

  // the steps after a position's "a" step, once the fan has sent that many words
  task automatic steps_alongside(input int position, input int split, input int words_before);
    wait (u_beam.words_sent >= words_before + int'(steps[split].a) || abort);
    alongside = 1'b1;
    run_steps(position, split + 1, steps.size());
    alongside = 1'b0;
  endtask

  // fans from position first on, each preceded by its steps
  task automatic run_fans(input int first, input bit replay, output bit aborted);
    int last_word;
    int restart_word;
    bit no_first;
    int storm_words;
    int split;
    int words_before;
    aborted = 1'b0;
    for (int n = first; n < fan_angle.size(); n++) begin
      split = alongside_step(n);
      if (!(replay && n == 0)) begin
        run_steps(n, 0, split >= 0 ? split : steps.size());
      end
      if (abort) begin
        aborted = 1'b1;
        return;
      end
      last_word = next_last_word;
      restart_word = next_restart_word;
      no_first = next_no_first;
      storm_words = next_storm_words;
      next_last_word = NORMAL_LAST;
      next_restart_word = 0;
      next_no_first = 1'b0;
      next_storm_words = 1;
      words_before = u_beam.words_sent;
      if (storm_words > 1) begin
        u_beam.storm_started = 1'b0;
        fork
          u_beam.send_fan(n, fan_angle[n], fan_dir[n], last_word, 1'b0, restart_word, no_first, storm_words,
                          aborted);
          collide_write();
        join
      end else if (split >= 0) begin
        fork
          u_beam.send_fan(n, fan_angle[n], fan_dir[n], last_word, 1'b0, restart_word, no_first, 1, aborted);
          steps_alongside(n, split, words_before);
        join
      end else begin
        u_beam.send_fan(n, fan_angle[n], fan_dir[n], last_word, 1'b0, restart_word, no_first, 1, aborted);
      end
      if (aborted) begin
        return;
      end
    end
    run_steps(fan_angle.size(), 0, steps.size());
    aborted = abort;
  endtask

  // core reset with reads outstanding, after the given number of writes, where a pulse over no
  // edge starts a quarter period after one
  task automatic core_reset_watch();
    while (!(u_store.writes >= reset_after && u_store.outstanding >= 12)) begin
      @(posedge clk);
    end
    #(period_ns * (reset_cycles == 0 ? 0.25 : 0.37));
    reset_outstanding = u_store.outstanding;
    rst_n = 1'b0;
    abort = 1'b1;
    $display("%t bench: rst_n asserted after %0d writes with %0d reads outstanding", $realtime,
             u_store.writes, reset_outstanding);
  endtask

  // core reset with the block idle
  task automatic idle_core_reset();
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    $display("%t bench: rst_n asserted with the block idle", $realtime);
  endtask

  // with lead, the motor inputs carry other valid samples in the first three cycles after the
  // release and fan 0 is first presented in the fourth, with its own sample
  task automatic replay_after_reset(input int cycles, input bit lead);
    bit aborted;
    logic [31:0] value;
    if (cycles == 0) begin
      @(negedge clk);
      #(period_ns * 0.25);
    end
    repeat (cycles) begin
      @(posedge clk);
    end
    if (cycles > 0) begin
      #(period_ns * 0.03);
    end
    abort = 1'b0;
    u_store.clear_counts();
    rst_n = 1'b1;
    fork
      begin
        if (lead) begin
          u_beam.motor_lead(fan_angle[0], fan_dir[0], 3);
        end
        u_beam.send_fan(0, fan_angle[0], fan_dir[0], NORMAL_LAST, 1'b1, 0, 1'b0, 1, aborted);
      end
      begin
        // nothing was busy and no fan was bad before the reset. CORE_RESET is left out because
        // its fall after the release has no stated latency, so this read may see either value.
        u_ahb.read(STATUS, value);
        if ((value & STATUS_FIELDS & ~CORE_RESET) != 32'd0) begin
          fail($sformatf("STATUS reads %h in the first hclk cycle after the core reset, expected 0 under mask %h",
                         value, STATUS_FIELDS & ~CORE_RESET));
        end
        run_regs(regs_after);
        run_steps(0, 0, steps.size());
      end
    join
    run_fans(1, 1'b1, aborted);
  endtask

  // results

  task automatic check_writes(input string when);
    wait_writes(expected_writes);
    repeat (2000) begin
      @(posedge clk);
    end
    if (u_store.writes != expected_writes) begin
      fail($sformatf("%0d store writes %s, expected %0d", u_store.writes, when, expected_writes));
    end
    if (u_store.outstanding != 0) begin
      fail($sformatf("%0d reads never taken %s", u_store.outstanding, when));
    end
    check_contents();
  endtask

  task automatic check_contents();
    logic [63:0] got;
    int wrong;
    wrong = 0;
    foreach (expected_address[n]) begin
      got = u_store.read_word(expected_address[n]);
      if (got !== expected_data[n]) begin
        wrong++;
        if (wrong <= 10) begin
          fail($sformatf("store word %h is %h, expected %h", expected_address[n], got, expected_data[n]));
        end
      end
    end
    if (wrong > 0) begin
      fail($sformatf("%0d of %0d store words differ from the model", wrong, expected_address.size()));
    end
  endtask

  task automatic report_figures();
    longint span;
    longint rate;
    logic [31:0] least;
    logic [31:0] most;
    int low;
    int high;
    span = u_store.measure_end - u_store.measure_start + 1;
    if (u_store.measure_start < 0 || u_store.measure_end < 0) begin
      fail("measured sweep incomplete");
      return;
    end
    rate = u_store.voxels * 1000 / span;
    $display("FIGURE voxels_per_kcycle %0d", rate);
    $display("FIGURE lanes %0d", vsc_pkg::LANES);
    if (rate < 2000 * vsc_pkg::LANES) begin
      fail($sformatf("rate %0d voxels per kcycle is below %0d", rate, 2000 * vsc_pkg::LANES));
    end

    repeat (100) begin
      @(posedge hclk);
    end
    u_ahb.read(LAT_MIN, least);
    u_ahb.read(LAT_MAX, most);
    low = 255;
    high = 0;
    for (int t = 0; t < 4; t++) begin
      if (int'(least[8 * t +: 8]) < low) begin
        low = int'(least[8 * t +: 8]);
      end
      if (int'(most[8 * t +: 8]) > high) begin
        high = int'(most[8 * t +: 8]);
      end
      if (least[8 * t +: 8] != most[8 * t +: 8]) begin
        fail($sformatf("tile %0d round trip spans %0d to %0d cycles", t, least[8 * t +: 8], most[8 * t +: 8]));
      end
    end
    $display("FIGURE round_trip_min_cycles %0d", low);
    $display("FIGURE round_trip_max_cycles %0d", high);
    if (low != high || high > 32) begin
      fail($sformatf("round trips from %0d to %0d cycles, expected one count of at most 32", low, high));
    end
  endtask

  // watchdog

  always @(posedge clk) begin
    if (u_store.writes + u_beam.words_sent + u_ahb.transfers != progress_mark) begin
      progress_mark = u_store.writes + u_beam.words_sent + u_ahb.transfers;
      progress_cycle = cycle;
    end
    if (watchdog_cycles > 0 && (cycle > watchdog_cycles || cycle - progress_cycle > 40000)) begin
      fail($sformatf("watchdog at cycle %0d: %0d of %0d writes, %0d words sent, %0d reads outstanding",
                     cycle, u_store.writes, expected_writes, u_beam.words_sent, u_store.outstanding));
      finish();
    end
  end

  function automatic int total_errors();
    return errors + u_ahb.errors + u_store.errors + u_monitor.errors;
  endfunction

  task automatic finish();
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", total_errors());
    end
    $finish;
  endtask

  initial begin
    bit aborted;
    int seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    folder = {"tests/cases/", test};
    load_case();
    watchdog_cycles = 200000 + 6000 * fan_angle.size() + 120 * expected_writes;
    u_beam.bubble_permille = measure ? 0 : 20;

    // both resets, asserted by an edge at time 0 so that a start from any state is cleared
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (10) begin
      @(posedge clk);
    end
    #(period_ns * 0.4);
    rst_n = 1'b1;
    @(negedge hclk);
    ahb_hresetn = 1'b1;
    u_ahb.free_at = $realtime;

    run_regs(regs);
    if (reset_after >= 0) begin
      fork
        core_reset_watch();
      join_none
    end
    run_fans(0, 1'b0, aborted);
    if (aborted) begin
      replay_after_reset(reset_cycles, 1'b0);
    end

    // the replay's results, then a reset of the idle block and the replay once more
    if (idle_reset_cycles > 0) begin
      check_writes("before the idle core reset");
      idle_core_reset();
      replay_after_reset(idle_reset_cycles, 1'b1);
    end

    wait_writes(expected_writes);
    repeat (2000) begin
      @(posedge clk);
    end
    $display("test %s: %0d writes, %0d reads, %0d reads outstanding at most, %0d cycles of read data held back",
             test, u_store.writes, u_store.reads, u_store.outstanding_max, u_store.held_returns);
    $display("test %s: %0d fans held up to %0d cycles, %0d cycles", test, u_beam.held_fans, u_beam.held_cycles,
             cycle);
    if (u_store.writes != expected_writes) begin
      fail($sformatf("%0d store writes, expected %0d", u_store.writes, expected_writes));
    end
    if (u_store.outstanding != 0) begin
      fail($sformatf("%0d reads never taken", u_store.outstanding));
    end
    check_contents();
    if (measure) begin
      report_figures();
    end
    finish();
  end

endmodule
