module vsc_commit_crossing #(
  parameter int WIDTH = 8
) (
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             settled,
  input  logic             start,
  input  logic [WIDTH-1:0] data_in,
  output logic             busy,
  output logic             done,

  input  logic             clk,
  input  logic             rst_n,
  output logic             take,
  input  logic             finish,
  output logic [WIDTH-1:0] data_held
);

  logic req;
  logic req_seen;
  logic engaged;
  logic engaged_seen;
  logic ack;
  logic ack_seen;

  // request side
  vsc_sync u_engaged_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (engaged),
    .q     (engaged_seen)
  );

  vsc_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ack),
    .q     (ack_seen)
  );

  // engaged and ack fall on the same clk edge, so a stale ack is only believed together with engaged
  assign done = req & ack_seen & engaged_seen;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      busy <= 1'b0;
      req <= 1'b0;
    end else begin
      if (done) begin
        busy <= 1'b0;
        req <= 1'b0;
      end else begin
        if (start) begin
          busy <= 1'b1;
        end
        if (busy & ~engaged_seen & settled) begin
          req <= 1'b1;
        end
      end
    end
  end

  // the held data has no reset, so a request-side reset never disturbs a take in progress
  always_ff @(posedge hclk) begin
    if (start & ~busy) begin
      data_held <= data_in;
    end
  end

  // clk side
  vsc_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  assign take = req_seen & ~engaged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engaged <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (take) begin
        engaged <= 1'b1;
      end else if (ack & ~req_seen) begin
        engaged <= 1'b0;
      end
      if (finish) begin
        ack <= 1'b1;
      end else if (!req_seen) begin
        ack <= 1'b0;
      end
    end
  end

endmodule
