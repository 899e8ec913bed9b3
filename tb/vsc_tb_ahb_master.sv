module vsc_tb_ahb_master (
  input  logic        hclk,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  int errors = 0;
  int transfers = 0;

  // the bus is driven on falling edges and the slave outputs are taken at rising edges
  logic        ready_seen = 1'b1;
  logic        resp_seen = 1'b0;
  logic [31:0] rdata_seen = '0;
  realtime     free_at = -1.0;

  always @(posedge hclk) begin
    ready_seen <= hreadyout;
    resp_seen <= hresp;
    rdata_seen <= hrdata;
  end

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%t ahb: %s", $realtime, message);
    end
  endfunction

  // start on a falling edge, unless the last transfer ended on this one
  task automatic align();
    if ($realtime != free_at) begin
      @(negedge hclk);
    end
  endtask

  task automatic address_phase(input logic is_write, input logic [15:0] address, input logic [2:0] size);
    hsel = 1'b1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = is_write;
    hsize = size;
  endtask

  task automatic idle_phase();
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
  endtask

  task automatic address_taken();
    @(negedge hclk);
    while (!ready_seen) begin
      @(negedge hclk);
    end
  endtask

  // data phase, up to the falling edge after the rising edge that ends it
  task automatic data_phase(output logic [31:0] rdata, output logic error);
    @(negedge hclk);
    error = 1'b0;
    rdata = rdata_seen;
    if (!ready_seen) begin
      if (!resp_seen) begin
        fail($sformatf("wait state on an OKAY transfer at %h", haddr));
      end
      while (!ready_seen) begin
        @(negedge hclk);
      end
      if (!resp_seen) begin
        fail("ERROR response lost its second cycle");
      end
      error = 1'b1;
    end else if (resp_seen) begin
      fail("ERROR response without its first cycle");
      error = 1'b1;
    end
    transfers++;
    free_at = $realtime;
  endtask

  task automatic access(input logic is_write, input logic [15:0] address, input logic [31:0] wdata,
                        input logic [2:0] size, output logic [31:0] rdata, output logic error);
    align();
    address_phase(is_write, address, size);
    address_taken();
    idle_phase();
    if (is_write) begin
      hwdata = wdata;
    end
    data_phase(rdata, error);
    if (!is_write && !error && $isunknown(rdata)) begin
      fail($sformatf("read of %h returned unknown bits", address));
    end
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    access(1'b1, address, data, 3'd2, unused, error);
    if (error) begin
      fail($sformatf("write of %h got ERROR", address));
    end
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    logic error;
    access(1'b0, address, '0, 3'd2, data, error);
    if (error) begin
      fail($sformatf("read of %h got ERROR", address));
    end
  endtask

  task automatic expect_error(input logic is_write, input logic [15:0] address, input logic [31:0] data,
                              input logic [2:0] size);
    logic [31:0] unused;
    logic error;
    access(is_write, address, data, size, unused, error);
    if (!error) begin
      fail($sformatf("%s of %h with size %0d got OKAY, expected ERROR", is_write ? "write" : "read",
                     address, size));
    end
  endtask

  // write and read back, the read's address phase in the write's data phase
  task automatic write_read(input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    logic error;
    align();
    address_phase(1'b1, address, 3'd2);
    address_taken();
    address_phase(1'b0, address, 3'd2);
    hwdata = data;
    @(negedge hclk);
    if (!ready_seen || resp_seen) begin
      fail($sformatf("pipelined write of %h not completed at once", address));
    end
    transfers++;
    idle_phase();
    data_phase(rdata, error);
    if (error) begin
      fail($sformatf("pipelined read of %h got ERROR", address));
    end
  endtask

endmodule
