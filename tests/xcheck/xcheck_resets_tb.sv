`timescale 1ns / 1ps

// The four-state check with one reset at a time (RV-11), on the top of release 1.3. The inputs
// are held idle as in xcheck_tb.sv, except that this bench makes AHB-Lite transfers. +case= picks
// the case:
//   ahb_reset   both resets as in xcheck_tb.sv; then a commit-done interrupt is raised with every
//               enable set (ahb_irq 1), and ahb_hresetn alone is asserted for four hclk cycles
//               and released while rst_n stays high
//   core_reset  the same start, then rst_n alone for 24 clk cycles while ahb_hresetn stays high
//   core_first  rst_n alone from power-up, with ahb_hresetn high throughout: the AHB-Lite side
//               has no reset, so its outputs are reported and not judged
// From the release of the first reset on, the control outputs are read at every falling edge of
// their clock as in xcheck_tb.sv, and an X or Z bit is an error (in core_first the clk side's
// alone). The reset values and kept values that the specification states are checked as well:
// ahb_irq, the interrupt registers and COMMIT_BUSY after ahb_hresetn, and after rst_n the four
// clk outputs low until three clk edges after the release, then open, with ahb_irq, IRQ_STATUS and
// IRQ_ENABLE kept (Interface, sections Resets and Commit-done interrupt).
module xcheck_resets_tb;

  localparam realtime clk_period = 6.666ns;
  localparam realtime hclk_period = 16.666ns;
  localparam int reset_cycles = 4;
  localparam int core_reset_cycles = 24;
  localparam int quiet_cycles = 100;
  localparam int poll_limit = 64;
  localparam logic [15:0] CTRL = 16'h000;
  localparam logic [15:0] STATUS = 16'h004;
  localparam logic [15:0] IRQ_STATUS = 16'h008;
  localparam logic [15:0] IRQ_ENABLE = 16'h00C;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'bx;
  logic        ahb_hresetn = 1'bx;
  logic        beam_ready;
  logic        vs_rd_valid;
  logic        vs_rd_data_ready;
  logic        vs_wr_valid;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic [31:0] ahb_hrdata;
  logic [7:0]  scan_out;

  // the bus, driven on falling edges of hclk
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = 16'd0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = 32'd0;

  vsc_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .ahb_hresetn      (ahb_hresetn),
    .beam_data        (64'd0),
    .beam_valid       (1'b0),
    .beam_ready       (beam_ready),
    .beam_first       (1'b0),
    .beam_last        (1'b0),
    .motor_angle      (16'd0),
    .motor_dir        (1'b0),
    .motor_valid      (1'b0),
    .vs_rd_addr       (),
    .vs_rd_valid      (vs_rd_valid),
    .vs_rd_ready      (1'b1),
    .vs_rd_data       (64'd0),
    .vs_rd_data_valid (1'b0),
    .vs_rd_data_ready (vs_rd_data_ready),
    .vs_wr_addr       (),
    .vs_wr_data       (),
    .vs_wr_mask       (),
    .vs_wr_valid      (vs_wr_valid),
    .vs_wr_ready      (1'b1),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (3'd2),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (1'b1),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .ahb_irq          (ahb_irq),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  // hclk starts at an odd offset so that the two clocks keep no fixed phase
  always #(clk_period / 2) clk = ~clk;

  initial begin
    #3.217ns;
    forever #(hclk_period / 2) hclk = ~hclk;
  end

  string test_case;
  bit clk_released = 1'b0;
  bit hclk_released = 1'b0;
  int clk_checks = 0;
  int hclk_checks = 0;
  int unknowns = 0;
  int misses = 0;
  int first_hclk = 0;
  int first_irq_unknown = 0;
  int first_bus_unknown = 0;

  // what the case expects: irq_expected 0 or 1 at every falling hclk edge where it is not x; the clk
  // outputs as they were before (core_expect 1), all four low (2) or open and idle (3)
  logic irq_expected = 1'bx;
  int   core_expect = 0;
  logic [3:0] core_before;

  function automatic void report(string name, logic [31:0] value);
    unknowns++;
    if (unknowns <= 10) begin
      $error("XCHECK %s is %b at %0t", name, value, $time);
    end
  endfunction

  function automatic void miss(string message);
    misses++;
    if (misses <= 10) begin
      $error("XCHECK %s at %0t", message, $time);
    end
  endfunction

  function automatic logic [3:0] core_outputs();
    return {beam_ready, vs_rd_valid, vs_wr_valid, vs_rd_data_ready};
  endfunction

  // outputs are read on falling edges, half a period after they can change
  always @(negedge clk) begin
    if (clk_released) begin
      clk_checks++;
      if ($isunknown(beam_ready)) report("beam_ready", 32'(beam_ready));
      if ($isunknown(vs_rd_valid)) report("vs_rd_valid", 32'(vs_rd_valid));
      if ($isunknown(vs_wr_valid)) report("vs_wr_valid", 32'(vs_wr_valid));
      if ($isunknown(vs_rd_data_ready)) report("vs_rd_data_ready", 32'(vs_rd_data_ready));
      if ($isunknown(scan_out)) report("scan_out", 32'(scan_out));
      case (core_expect)
        1: if (core_outputs() !== core_before)
             miss($sformatf("beam_ready, vs_rd_valid, vs_wr_valid, vs_rd_data_ready are %b, expected %b as before the reset",
                            core_outputs(), core_before));
        2: if (core_outputs() !== 4'b0000)
             miss($sformatf("beam_ready, vs_rd_valid, vs_wr_valid, vs_rd_data_ready are %b in the core reset, expected 0000",
                            core_outputs()));
        3: if (core_outputs() !== 4'b1001)
             miss($sformatf("beam_ready, vs_rd_valid, vs_wr_valid, vs_rd_data_ready are %b after the core reset, expected 1001",
                            core_outputs()));
        default: ;
      endcase
    end
  end

  always @(negedge hclk) begin
    if (hclk_released) begin
      hclk_checks++;
      if ($isunknown(ahb_hreadyout)) report("ahb_hreadyout", 32'(ahb_hreadyout));
      if ($isunknown(ahb_hresp)) report("ahb_hresp", 32'(ahb_hresp));
      if ($isunknown(ahb_irq)) report("ahb_irq", 32'(ahb_irq));
      if (!$isunknown(irq_expected) && ahb_irq !== irq_expected) begin
        miss($sformatf("ahb_irq is %b, expected %b", ahb_irq, irq_expected));
      end
    end else if (clk_released && test_case == "core_first") begin
      first_hclk++;
      first_irq_unknown += int'($isunknown(ahb_irq));
      first_bus_unknown += int'($isunknown({ahb_hreadyout, ahb_hresp}));
    end
  end

  // one transfer: the address phase from this falling edge (now) or the next, the data phase read
  // half a cycle after it starts, and the transfer over at the rising edge that ends it. Every
  // transfer must complete at once with OKAY and known read data
  task automatic access(input bit now, input bit is_write, input logic [15:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic irq);
    if (!now) begin
      @(negedge hclk);
    end
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = is_write;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    #1ns;
    rdata = ahb_hrdata;
    irq = ahb_irq;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      miss($sformatf("transfer at %h with hreadyout %b hresp %b, expected 1 and 0", address, ahb_hreadyout, ahb_hresp));
    end
    if (!is_write && $isunknown(rdata)) begin
      report($sformatf("ahb_hrdata of a read of %h", address), rdata);
    end
    @(posedge hclk);
    #1ns;
    ahb_hwdata = 32'd0;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic irq;
    access(1'b0, 1'b1, address, data, rdata, irq);
  endtask

  // a read whose value under mask must be as given
  task automatic read_expect(input bit now, input logic [15:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input string when);
    logic [31:0] rdata;
    logic irq;
    access(now, 1'b0, address, 32'd0, rdata, irq);
    if ((rdata & mask) !== (expected & mask)) begin
      miss($sformatf("register %h reads %h %s, expected %h under mask %h", address, rdata, when, expected, mask));
    end
  endtask

  // both resets come out of an unknown power-up level, are held over several edges of their
  // clocks, and are released between edges, as in xcheck_tb.sv
  task automatic both_resets();
    #1ns;
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (reset_cycles) @(posedge hclk);
    #1ns;
    rst_n = 1'b1;
    @(posedge hclk);
    #1ns;
    ahb_hresetn = 1'b1;
    clk_released = 1'b1;
    hclk_released = 1'b1;
    irq_expected = 1'b0;
    read_expect(1'b0, IRQ_STATUS, 32'd0, 32'h7, "after both resets");
    read_expect(1'b0, IRQ_ENABLE, 32'd0, 32'h7, "after both resets");
  endtask

  // every enable set and a commit: COMMIT_DONE is set as COMMIT_BUSY falls, and ahb_irq with it
  task automatic raise_interrupt();
    logic [31:0] rdata;
    logic irq;
    int polls;
    write(IRQ_ENABLE, 32'h7);
    irq_expected = 1'bx;
    write(CTRL, 32'h2);
    polls = 0;
    do begin
      access(1'b0, 1'b0, STATUS, 32'd0, rdata, irq);
      polls++;
    end while (rdata[0] !== 1'b0 && polls < poll_limit);
    if (rdata[0] !== 1'b0) begin
      miss($sformatf("COMMIT_BUSY still set after %0d reads", polls));
    end
    @(negedge hclk);
    if (ahb_irq !== 1'b1) begin
      miss($sformatf("ahb_irq is %b after a commit completed with every enable set, expected 1", ahb_irq));
    end
    irq_expected = 1'b1;
    read_expect(1'b0, IRQ_STATUS, 32'h4, 32'h7, "after a commit completed");
    read_expect(1'b0, IRQ_ENABLE, 32'h7, 32'h7, "after it was written");
    repeat (8) @(negedge clk);
    core_before = core_outputs();
    core_expect = 1;
  endtask

  // ahb_hresetn alone, from a falling hclk edge over four cycles and released at a falling edge,
  // with the first transfer's address phase starting with the release; rst_n stays high, so the
  // clk outputs keep their values
  task automatic ahb_reset_alone();
    @(negedge hclk);
    ahb_hresetn = 1'b0;
    #0.1ns;
    irq_expected = 1'b0;
    if (ahb_irq !== 1'b0) begin
      miss($sformatf("ahb_irq is %b as ahb_hresetn falls, expected 0", ahb_irq));
    end
    repeat (reset_cycles) @(negedge hclk);
    ahb_hresetn = 1'b1;
    read_expect(1'b1, IRQ_STATUS, 32'd0, 32'h7, "in the first hclk cycle after ahb_hresetn alone");
    read_expect(1'b0, IRQ_ENABLE, 32'd0, 32'h7, "in the second hclk cycle after ahb_hresetn alone");
    read_expect(1'b0, STATUS, 32'd0, 32'h1, "after ahb_hresetn alone (COMMIT_BUSY)");
    // a reset raises no interrupt: with every enable set, nothing is set over the quiet window
    write(IRQ_ENABLE, 32'h7);
    repeat (quiet_cycles) @(negedge hclk);
    read_expect(1'b0, IRQ_STATUS, 32'd0, 32'h7, "after ahb_hresetn alone and the quiet window");
  endtask

  // rst_n alone, asserted and released between clk edges while ahb_hresetn stays high: the clk
  // outputs are low from the first clk edge of the assertion until three clk edges after the
  // release, then open; ahb_irq and the interrupt registers keep their values throughout
  task automatic core_reset_alone();
    @(posedge clk);
    #(clk_period * 0.37);
    rst_n = 1'b0;
    core_expect = 0;
    @(posedge clk);
    #1ns;
    core_expect = 2;
    // CORE_RESET rises through a two-flop synchronizer on hclk
    repeat (3) @(negedge hclk);
    read_expect(1'b1, STATUS, 32'h4, 32'h5, "with rst_n low (CORE_RESET, COMMIT_BUSY)");
    read_expect(1'b0, IRQ_STATUS, 32'h4, 32'h7, "with rst_n low");
    read_expect(1'b0, IRQ_ENABLE, 32'h7, 32'h7, "with rst_n low");
    repeat (core_reset_cycles) @(posedge clk);
    #(clk_period * 0.37);
    rst_n = 1'b1;
    fork
      begin
        repeat (3) @(posedge clk);
        #1ns;
        core_expect = 3;
      end
      begin
        read_expect(1'b0, IRQ_STATUS, 32'h4, 32'h7, "in the first hclk cycle after rst_n alone");
        read_expect(1'b0, IRQ_ENABLE, 32'h7, 32'h7, "in the second hclk cycle after rst_n alone");
      end
    join
    repeat (quiet_cycles) @(negedge hclk);
    read_expect(1'b0, IRQ_STATUS, 32'h4, 32'h7, "after rst_n alone and the quiet window");
    read_expect(1'b0, STATUS, 32'h0, 32'h5, "after rst_n alone and the quiet window (CORE_RESET, COMMIT_BUSY)");
  endtask

  // rst_n alone from power-up, ahb_hresetn high from the start
  task automatic core_reset_first();
    ahb_hresetn = 1'b1;
    #1ns;
    rst_n = 1'b0;
    repeat (reset_cycles) @(posedge hclk);
    #1ns;
    rst_n = 1'b1;
    clk_released = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("case=%s", test_case)) begin
      test_case = "ahb_reset";
    end
    case (test_case)
      "ahb_reset": begin
        both_resets();
        raise_interrupt();
        ahb_reset_alone();
      end
      "core_reset": begin
        both_resets();
        raise_interrupt();
        core_reset_alone();
      end
      "core_first": begin
        core_reset_first();
        repeat (400) @(posedge clk);
      end
      default: miss($sformatf("no case %s", test_case));
    endcase
    repeat (40) @(posedge clk);
    if (clk_checks == 0 || (hclk_checks == 0 && test_case != "core_first")) begin
      $error("XCHECK no cycle checked");
    end
    if (test_case == "core_first") begin
      $display("XCHECK note core_first: without ahb_hresetn, ahb_irq unknown at %0d and ahb_hreadyout or ahb_hresp at %0d of %0d falling hclk edges (not judged)",
               first_irq_unknown, first_bus_unknown, first_hclk);
    end
    if (unknowns != 0 || misses != 0) begin
      $error("XCHECK FAIL %s, %0d unknown control outputs, %0d values not as specified", test_case, unknowns, misses);
    end else begin
      $display("XCHECK PASS %s, %0d clk and %0d hclk cycles without an unknown control output or a value not as specified",
               test_case, clk_checks, hclk_checks);
    end
    $finish;
  end

endmodule
