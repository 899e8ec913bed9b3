module vsc_tb_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        hclk,
  input logic        ahb_hresetn,
  input logic        beam_valid,
  input logic        beam_first,
  input logic        beam_ready,
  input logic [23:0] vs_rd_addr,
  input logic        vs_rd_valid,
  input logic        vs_rd_ready,
  input logic        vs_rd_data_ready,
  input logic [23:0] vs_wr_addr,
  input logic [63:0] vs_wr_data,
  input logic [7:0]  vs_wr_mask,
  input logic        vs_wr_valid,
  input logic        vs_wr_ready,
  input logic        ahb_hreadyout,
  input logic        ahb_hresp,
  input logic        ahb_irq
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FAN_WORDS = 1920;

  int errors = 0;
  int cycles = 0;
  bit core_seen = 1'b0;
  bit ahb_seen = 1'b0;
  bit quiet = 1'b0;
  int edges_after_release = 0;
  bit pulse = 1'b0;
  bit reopening = 1'b0;
  int fan_words = 0;

  logic        rd_valid_q = 1'b0;
  logic [23:0] rd_addr_q;
  logic        wr_valid_q = 1'b0;
  logic [23:0] wr_addr_q;
  logic [63:0] wr_data_q;
  logic [7:0]  wr_mask_q;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%t monitor: %s", $realtime, message);
    end
  endfunction

  // core side, sampled at every rising edge of clk
  always @(posedge clk) begin
    cycles++;

    // quiet from the first edge of a reset until three edges after its release. The first
    // edge of the power-up reset is left out: a flop whose reset net is low from time zero
    // sees no falling edge in simulation and keeps its start value until that edge.
    if (quiet && core_seen) begin
      if (beam_ready || vs_rd_valid || vs_wr_valid || vs_rd_data_ready) begin
        fail($sformatf("ready or valid high in reset: beam_ready %b rd_valid %b wr_valid %b rd_data_ready %b",
                       beam_ready, vs_rd_valid, vs_wr_valid, vs_rd_data_ready));
      end
    end

    // both ready outputs high at the first edge after the window, since a core reset leaves
    // every frame slot free and the old-word queue empty
    if (reopening && rst_n && !pulse && (beam_ready !== 1'b1 || vs_rd_data_ready !== 1'b1)) begin
      fail($sformatf("beam_ready %b rd_data_ready %b at the fourth edge after a core reset, expected both 1",
                     beam_ready, vs_rd_data_ready));
    end
    reopening = 1'b0;

    if (!rst_n || pulse) begin
      core_seen = 1'b1;
      quiet = 1'b1;
      edges_after_release = rst_n ? 1 : 0;
      pulse = 1'b0;
      fan_words = 0;
      rd_valid_q = 1'b0;
      wr_valid_q = 1'b0;
    end else if (quiet) begin
      edges_after_release++;
      quiet = edges_after_release <= 2;
      reopening = !quiet;
    end

    if (core_seen && rst_n && !quiet) begin

      // no unknown control bits
      if ($isunknown({beam_ready, vs_rd_valid, vs_wr_valid, vs_rd_data_ready})) begin
        fail("unknown bit on a core control output");
      end
      if (vs_rd_valid && $isunknown(vs_rd_addr)) begin
        fail("unknown bit on vs_rd_addr");
      end
      if (vs_wr_valid && $isunknown({vs_wr_addr, vs_wr_data, vs_wr_mask})) begin
        fail("unknown bit on the write channel");
      end

      // valid held with stable data until ready
      if (rd_valid_q && (!vs_rd_valid || vs_rd_addr != rd_addr_q)) begin
        fail($sformatf("read request %h dropped or changed before it was accepted", rd_addr_q));
      end
      if (wr_valid_q && (!vs_wr_valid || vs_wr_addr != wr_addr_q || vs_wr_data != wr_data_q
                         || vs_wr_mask != wr_mask_q)) begin
        fail($sformatf("write %h dropped or changed before it was accepted", wr_addr_q));
      end
      rd_valid_q = vs_rd_valid && !vs_rd_ready;
      rd_addr_q = vs_rd_addr;
      wr_valid_q = vs_wr_valid && !vs_wr_ready;
      wr_addr_q = vs_wr_addr;
      wr_data_q = vs_wr_data;
      wr_mask_q = vs_wr_mask;

      // beam_ready stays high within a fan
      if (fan_words > 0 && fan_words < FAN_WORDS && !beam_ready) begin
        fail($sformatf("beam_ready low within a fan after word %0d", fan_words));
      end
      if (beam_valid && beam_ready) begin
        fan_words = beam_first ? 1 : fan_words + 1;
        if (fan_words == FAN_WORDS) begin
          fan_words = 0;
        end
      end
    end
  end

  // a reset pulse between two edges counts at the next edge, which is already quiet
  always @(negedge rst_n) begin
    pulse = 1'b1;
    quiet = 1'b1;
  end

  // register side
  always @(posedge hclk) begin
    if (!ahb_hresetn) begin
      ahb_seen = 1'b1;
    end else if (ahb_seen && $isunknown({ahb_hreadyout, ahb_hresp, ahb_irq})) begin
      fail("unknown bit on an AHB-Lite output");
    end
  end

endmodule
