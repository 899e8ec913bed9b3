module vsc_ticket_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [23:0] push_addr,
  input  logic [1:0]  push_tile,
  input  logic        push_split,
  input  logic [8:0]  push_stamp,
  input  logic        pop,
  output logic        head_valid,
  output logic [23:0] head_addr,
  output logic [1:0]  head_tile,
  output logic        head_split,
  output logic [8:0]  head_stamp,
  output logic [5:0]  count
);

  localparam int DEPTH = 36;
  localparam logic [5:0] LAST = 6'(DEPTH - 1);

  typedef struct packed {
    logic [23:0] addr;
    logic [1:0]  tile;
    logic        split;
    logic [8:0]  stamp;
  } ticket_t;

  ticket_t    entry [DEPTH];
  ticket_t    head;
  logic [5:0] write_index;
  logic [5:0] read_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 6'd0;
      read_index <= 6'd0;
      count <= 6'd0;
    end else begin
      if (push) begin
        write_index <= (write_index == LAST) ? 6'd0 : write_index + 6'd1;
      end
      if (pop) begin
        read_index <= (read_index == LAST) ? 6'd0 : read_index + 6'd1;
      end
      count <= count + {5'd0, push} - {5'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= '{addr: push_addr, tile: push_tile, split: push_split, stamp: push_stamp};
    end
  end

  assign head = entry[read_index];
  assign head_valid = (count != 6'd0);
  assign head_addr = head.addr;
  assign head_tile = head.tile;
  assign head_split = head.split;
  assign head_stamp = head.stamp;

endmodule
