`timescale 1ns / 1ps

module xcheck_tb;

  localparam realtime clk_period = 6.666ns;
  localparam realtime hclk_period = 16.666ns;
  localparam int reset_cycles = 4;
  localparam int run_cycles = 400;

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
  logic [7:0]  scan_out;

  // idle inputs: no fan, a store that is always ready, no bus transfer, functional mode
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
    .ahb_hsel         (1'b0),
    .ahb_haddr        (16'd0),
    .ahb_htrans       (2'd0),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'd2),
    .ahb_hwdata       (32'd0),
    .ahb_hready       (1'b1),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (),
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

  bit released = 1'b0;
  int clk_checks = 0;
  int hclk_checks = 0;
  int unknowns = 0;

  function automatic void report(string name, logic [7:0] value);
    unknowns++;
    if (unknowns <= 10) begin
      $error("XCHECK %s is %b at %0t", name, value, $time);
    end
  endfunction

  // outputs are read on falling edges, half a period after they can change
  always @(negedge clk) begin
    if (released) begin
      clk_checks++;
      if ($isunknown(beam_ready)) report("beam_ready", 8'(beam_ready));
      if ($isunknown(vs_rd_valid)) report("vs_rd_valid", 8'(vs_rd_valid));
      if ($isunknown(vs_wr_valid)) report("vs_wr_valid", 8'(vs_wr_valid));
      if ($isunknown(vs_rd_data_ready)) report("vs_rd_data_ready", 8'(vs_rd_data_ready));
      if ($isunknown(scan_out)) report("scan_out", scan_out);
    end
  end

  always @(negedge hclk) begin
    if (released) begin
      hclk_checks++;
      if ($isunknown(ahb_hreadyout)) report("ahb_hreadyout", 8'(ahb_hreadyout));
      if ($isunknown(ahb_hresp)) report("ahb_hresp", 8'(ahb_hresp));
      if ($isunknown(ahb_irq)) report("ahb_irq", 8'(ahb_irq));
    end
  end

  // both resets come out of an unknown power-up level, are held over several edges of
  // their clocks, and are released between edges
  initial begin
    #1ns;
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (reset_cycles) @(posedge hclk);
    #1ns;
    rst_n = 1'b1;
    @(posedge hclk);
    #1ns;
    ahb_hresetn = 1'b1;
    released = 1'b1;
    repeat (run_cycles) @(posedge clk);
    if (clk_checks == 0 || hclk_checks == 0) begin
      $error("XCHECK no cycle checked");
    end
    if (unknowns != 0) begin
      $error("XCHECK FAIL, %0d unknown control outputs", unknowns);
    end else begin
      $display("XCHECK PASS, %0d clk and %0d hclk cycles without an unknown control output", clk_checks, hclk_checks);
    end
    $finish;
  end

endmodule
