module vsc_beam_store (
  input  logic                  clk,
  input  logic                  rst_n,
  // the block's reset pin, so that no assertion judges the first edge before the
  // station chain has reset the tile
  input  logic                  pin_rst_n,
  input  logic [1:0]            index,

  input  logic                  write_valid,
  input  logic [3:0]            write_mask,
  input  logic [1:0]            write_slot,
  input  logic [5:0]            write_beam,
  input  logic [4:0]            write_word,
  input  logic [63:0]           write_data,

  input  logic                  read_valid,
  input  logic [1:0]            read_slot_a,
  input  logic [1:0]            read_slot_b,
  input  logic [1:0][7:0]       read_address,

  output logic [2:0][1:0][63:0] read_data
);

  logic                  write_take;
  logic [3:0]            local_beam;
  logic [2:0][1:0]       write_hit;
  logic [2:0][1:0]       read_hit;
  logic [2:0][1:0]       pin_enable;
  logic [2:0][1:0]       pin_write;
  logic [2:0][1:0][7:0]  pin_address;
  logic [63:0]           pin_data;

  // local beam of a write, even and odd beams in separate macros
  assign write_take = write_valid && write_mask[index];
  assign local_beam = 4'(write_beam - 6'(15 * index));

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      for (int parity = 0; parity < 2; parity++) begin
        write_hit[slot][parity] = write_take && write_slot == 2'(slot) && local_beam[0] == 1'(parity);
        read_hit[slot][parity] = read_valid && (read_slot_a == 2'(slot) || read_slot_b == 2'(slot));
      end
    end
  end

  // macro pins, each driven from its own register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_enable <= '0;
      pin_write <= '0;
    end else begin
      pin_enable <= write_hit | read_hit;
      pin_write <= write_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      for (int parity = 0; parity < 2; parity++) begin
        if (write_hit[slot][parity]) begin
          pin_address[slot][parity] <= {local_beam[3:1], write_word};
        end else begin
          pin_address[slot][parity] <= read_address[parity];
        end
      end
    end
  end

  // one data register serves all six macros
  always_ff @(posedge clk) begin
    if (write_take) begin
      pin_data <= write_data;
    end
  end

  vsc_sram_256x64 u_beam_s0_even (
    .clk    (clk),
    .enable (pin_enable[0][0]),
    .write  (pin_write[0][0]),
    .addr   (pin_address[0][0]),
    .wdata  (pin_data),
    .rdata  (read_data[0][0])
  );

  vsc_sram_256x64 u_beam_s0_odd (
    .clk    (clk),
    .enable (pin_enable[0][1]),
    .write  (pin_write[0][1]),
    .addr   (pin_address[0][1]),
    .wdata  (pin_data),
    .rdata  (read_data[0][1])
  );

  vsc_sram_256x64 u_beam_s1_even (
    .clk    (clk),
    .enable (pin_enable[1][0]),
    .write  (pin_write[1][0]),
    .addr   (pin_address[1][0]),
    .wdata  (pin_data),
    .rdata  (read_data[1][0])
  );

  vsc_sram_256x64 u_beam_s1_odd (
    .clk    (clk),
    .enable (pin_enable[1][1]),
    .write  (pin_write[1][1]),
    .addr   (pin_address[1][1]),
    .wdata  (pin_data),
    .rdata  (read_data[1][1])
  );

  vsc_sram_256x64 u_beam_s2_even (
    .clk    (clk),
    .enable (pin_enable[2][0]),
    .write  (pin_write[2][0]),
    .addr   (pin_address[2][0]),
    .wdata  (pin_data),
    .rdata  (read_data[2][0])
  );

  vsc_sram_256x64 u_beam_s2_odd (
    .clk    (clk),
    .enable (pin_enable[2][1]),
    .write  (pin_write[2][1]),
    .addr   (pin_address[2][1]),
    .wdata  (pin_data),
    .rdata  (read_data[2][1])
  );

  // the written slot is never read
  assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) (write_hit & read_hit) == '0);

endmodule
