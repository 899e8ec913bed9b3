module vsc_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  // sequential and non-sequential transfers are handled alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic        access,
  output logic        access_write,
  output logic [4:0]  access_index
);

  logic take;
  logic listed;
  logic legal;
  logic error_first;
  logic error_second;

  // address phase
  assign take = hsel & hready & htrans[1];

  always_comb begin
    case (haddr[6:2])
      5'd15: listed = 1'b0;
      5'd18: listed = 1'b0;
      5'd19: listed = 1'b0;
      default: listed = (haddr[6:2] <= 5'd24);
    endcase
  end

  assign legal = listed & (haddr[15:7] == 9'd0) & (haddr[1:0] == 2'b00) & (hsize == 3'd2);

  // data phase
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      access <= 1'b0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      access <= take & legal;
      error_first <= take & ~legal;
      error_second <= error_first;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      access_write <= 1'b0;
      access_index <= 5'd0;
    end else if (take) begin
      access_write <= hwrite;
      access_index <= haddr[6:2];
    end
  end

  // two-cycle error response
  assign hreadyout = ~error_first;
  assign hresp = error_first | error_second;

endmodule
