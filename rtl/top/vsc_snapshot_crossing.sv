module vsc_snapshot_crossing #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,

  input  logic             hclk,
  input  logic             hresetn,
  output logic             taken,
  output logic             first,
  output logic [WIDTH-1:0] data_held,
  output logic [WIDTH-1:0] snapshot
);

  logic       req;
  logic       req_seen;
  logic       ack;
  logic       ack_seen;
  logic [3:0] settle;
  logic       idle;
  logic       launched;

  // request side
  vsc_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // after a core reset the hclk side can still act on the old request for about three hclk
  // cycles, so the held data waits 15 clk cycles before it may change
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 4'd0;
    end else if (settle != 4'd15) begin
      settle <= settle + 4'd1;
    end
  end

  assign idle = ~req & ~ack_seen & (settle == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (idle) begin
      req <= 1'b1;
    end else if (ack_seen) begin
      req <= 1'b0;
    end
  end

  // the first snapshot after a core reset is marked, so that it raises no interrupt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launched <= 1'b0;
    end else if (idle) begin
      launched <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (idle) begin
      data_held <= data_in;
      first <= ~launched;
    end
  end

  // hclk side
  vsc_sync u_req_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (req),
    .q     (req_seen)
  );

  assign taken = req_seen & ~ack;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ack <= 1'b0;
    end else begin
      ack <= req_seen;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      snapshot <= '0;
    end else if (taken) begin
      snapshot <= data_held;
    end
  end

endmodule
