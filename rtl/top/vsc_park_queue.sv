module vsc_park_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       write,
  input  logic       read,
  output logic       waiting,
  output logic [2:0] reading,
  output logic       ram_enable,
  output logic       ram_write,
  output logic [7:0] ram_addr
);

  logic [7:0] tail;
  logic [7:0] head;
  logic [8:0] count;
  logic [8:0] count_up;
  logic [8:0] count_down;

  // both steps ready before the late park decision selects one
  assign count_up = count + 9'd1;
  assign count_down = count - 9'd1;

  // count covers the words not yet read, and reading follows each read to the data register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= 8'd0;
      head <= 8'd0;
      count <= 9'd0;
      reading <= 3'd0;
    end else begin
      if (write) begin
        tail <= tail + 8'd1;
      end
      if (read) begin
        head <= head + 8'd1;
      end
      if (write) begin
        count <= count_up;
      end else if (read) begin
        count <= count_down;
      end
      reading <= {reading[1:0], read};
    end
  end

  assign waiting = (count != 9'd0);

  // pins of both parking SRAMs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_addr <= 8'd0;
    end else begin
      ram_enable <= write | read;
      ram_write <= write;
      if (write) begin
        ram_addr <= tail;
      end else if (read) begin
        ram_addr <= head;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(write && read));
  assert property (@(posedge clk) disable iff (!rst_n) !(read) || (waiting));
  assert property (@(posedge clk) disable iff (!rst_n) !(write) || (count != 9'd256));

endmodule
