module vsc_old_word_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        pop,
  output logic        ready,
  output logic [63:0] head,
  output logic [4:0]  count
);

  logic [63:0] entry [16];
  logic [3:0]  write_index;
  logic [3:0]  read_index;
  logic [4:0]  count_next;
  logic [4:0]  count_up;
  logic [4:0]  count_down;

  // both steps ready before the late pop decision selects one
  assign count_up = count + 5'd1;
  assign count_down = count - 5'd1;

  always_comb begin
    case ({push, pop})
      2'b10: count_next = count_up;
      2'b01: count_next = count_down;
      default: count_next = count;
    endcase
  end

  // ready is registered and low in reset, so the store sees no room until the core runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 4'd0;
      read_index <= 4'd0;
      count <= 5'd0;
      ready <= 1'b0;
    end else begin
      if (push) begin
        write_index <= write_index + 4'd1;
      end
      if (pop) begin
        read_index <= read_index + 4'd1;
      end
      count <= count_next;
      ready <= ~count_next[4];
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= push_data;
    end
  end

  assign head = entry[read_index];

  assert property (@(posedge clk) disable iff (!rst_n) !(push) || (count != 5'd16));

endmodule
