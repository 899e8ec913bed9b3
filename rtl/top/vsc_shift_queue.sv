module vsc_shift_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [DEPTH-1:0] valid,
  output logic [WIDTH-1:0] head
);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH:0]   shifted;
  logic [DEPTH-1:0] load;

  // entry 0 is the head, so the outputs come straight from registers
  always_comb begin
    shifted = pop ? {2'b00, valid[DEPTH-1:1]} : {1'b0, valid};
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (slot == 0) begin
        load[slot] = push & ~shifted[slot];
      end else begin
        load[slot] = push & ~shifted[slot] & shifted[slot-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= shifted[DEPTH-1:0] | load;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (load[slot]) begin
        entry[slot] <= push_data;
      end else if (pop && slot < DEPTH - 1) begin
        entry[slot] <= entry[(slot < DEPTH - 1) ? slot + 1 : slot];
      end
    end
  end

  assign head = entry[0];

endmodule
