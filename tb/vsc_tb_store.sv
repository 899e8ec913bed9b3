module vsc_tb_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] vs_rd_addr,
  input  logic        vs_rd_valid,
  output logic        vs_rd_ready,
  output logic [63:0] vs_rd_data,
  output logic        vs_rd_data_valid,
  input  logic        vs_rd_data_ready,
  input  logic [23:0] vs_wr_addr,
  input  logic [63:0] vs_wr_data,
  input  logic [7:0]  vs_wr_mask,
  input  logic        vs_wr_valid,
  output logic        vs_wr_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int QUEUE_DEPTH = 32;
  localparam int QUEUE_READS = 24;
  localparam int RETURN_DEPTH = 16;
  localparam int OUTSTANDING_LIMIT = 64;

  typedef struct {
    logic        write;
    logic [23:0] address;
    logic [63:0] data;
    logic [7:0]  mask;
  } command_t;

  typedef struct {
    logic [23:0] address;
    logic [63:0] data;
    longint      due;
  } return_t;

  // configuration
  int latency_min = 24;
  int latency_max = 40;
  int rd_stall_permille = 0;
  int rd_stall_max = 1;
  int wr_stall_permille = 0;
  int wr_stall_max = 1;
  bit single_queue = 1'b0;
  int measure_first = 0;
  int measure_last = 0;

  // contents and expectations
  logic [63:0] memory [logic [23:0]];
  bit expected [logic [23:0]];
  int pending_reads [logic [23:0]];
  logic [23:0] order_address [$];
  int order_gap [$];
  int gaps_of [logic [23:0]][$];
  int last_gap = 0;
  int hold_writes = 0;
  int hold_reads = 0;
  bit answer_now = 1'b0;
  logic [23:0] read_order [$];

  // state
  command_t commands [$];
  return_t returns [$];
  longint cycle = 0;
  longint last_due = 0;
  int rd_stall_left = 0;
  int wr_stall_left = 0;
  int queued_reads = 0;
  bit rd_stall;
  bit wr_stall;

  // results
  int errors = 0;
  int writes = 0;
  int reads = 0;
  int outstanding = 0;
  int outstanding_max = 0;
  int held_returns = 0;
  int taken = 0;
  longint voxels = 0;
  longint measure_start = -1;
  longint measure_end = -1;

  initial begin
    vs_rd_ready = 1'b0;
    vs_rd_data = '0;
    vs_rd_data_valid = 1'b0;
    vs_wr_ready = 1'b0;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%t store: %s", $realtime, message);
    end
  endfunction

  function automatic logic [63:0] initial_word(input logic [23:0] address);
    logic [63:0] word;
    int a;
    a = int'(address);
    for (int b = 0; b < 8; b++) begin
      word[8 * b +: 8] = 8'((7 * a + 31 * b + 13 * (a >> 8) + 5) & 255);
    end
    return word;
  endfunction

  function automatic logic [63:0] read_word(input logic [23:0] address);
    if (memory.exists(address)) begin
      return memory[address];
    end
    return initial_word(address);
  endfunction

  function automatic void apply_write(input logic [23:0] address, input logic [63:0] data,
                                      input logic [7:0] mask);
    logic [63:0] word;
    word = read_word(address);
    for (int b = 0; b < 8; b++) begin
      if (mask[b]) begin
        word[8 * b +: 8] = data[8 * b +: 8];
      end
    end
    memory[address] = word;
  endfunction

  // gap of every write in model order, since a gap's writes never follow a later gap's
  function automatic void load_order();
    gaps_of.delete();
    last_gap = 0;
    foreach (order_address[n]) begin
      gaps_of[order_address[n]].push_back(order_gap[n]);
    end
  endfunction

  function automatic void clear_counts();
    load_order();
    read_order.delete();
    writes = 0;
    taken = 0;
    voxels = 0;
    measure_start = -1;
    measure_end = -1;
  endfunction

  function automatic int popcount(input logic [7:0] mask);
    int count;
    count = 0;
    for (int b = 0; b < 8; b++) begin
      count += int'(mask[b]);
    end
    return count;
  endfunction

  function automatic void accept_read(input logic [23:0] address);
    return_t entry;
    int latency;
    latency = $urandom_range(latency_min, latency_max);
    entry.address = address;
    entry.data = read_word(address);
    entry.due = cycle + latency - 1;
    if (entry.due <= last_due) begin
      entry.due = last_due + 1;
    end
    last_due = entry.due;
    returns.push_back(entry);
  endfunction

  function automatic void count_write(input logic [23:0] address, input logic [7:0] mask);
    int gap;
    writes++;
    if (!expected.exists(address)) begin
      fail($sformatf("write of %h, an address the model never writes", address));
    end else if (gaps_of[address].size() == 0) begin
      fail($sformatf("write of %h once more than the model writes it", address));
    end else begin
      gap = gaps_of[address].pop_front();
      if (gap < last_gap) begin
        fail($sformatf("write of %h belongs to gap %0d but follows a write of gap %0d", address, gap, last_gap));
      end else begin
        last_gap = gap;
      end
    end
    if (pending_reads.exists(address) && pending_reads[address] > 0) begin
      fail($sformatf("write of %h while a read of it is outstanding", address));
    end
    if (mask == 8'd0) begin
      fail($sformatf("write of %h with an empty mask", address));
    end

    // a sweep that reads writes its words in the order of their reads, which is dispatch order
    if (read_order.size() > 0) begin
      if (read_order[0] != address) begin
        fail($sformatf("write of %h while the oldest unwritten read was of %h", address, read_order[0]));
      end
      void'(read_order.pop_front());
    end
    if (writes >= measure_first && writes <= measure_last) begin
      voxels += popcount(mask);
      if (writes == measure_first) begin
        measure_start = cycle;
      end
      if (writes == measure_last) begin
        measure_end = cycle;
      end
    end
  endfunction

  function automatic bit stalled(inout int left, input int permille, input int longest);
    if (left > 0) begin
      left--;
      return 1'b1;
    end
    if (permille > 0 && $urandom_range(0, 999) < permille) begin
      left = $urandom_range(1, longest) - 1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      while (commands.size() > 0) begin
        if (commands[0].write) begin
          apply_write(commands[0].address, commands[0].data, commands[0].mask);
        end
        void'(commands.pop_front());
      end
      returns.delete();
      pending_reads.delete();
      read_order.delete();
      queued_reads = 0;
      outstanding = 0;
      rd_stall_left = 0;
      wr_stall_left = 0;
      vs_rd_ready <= 1'b0;
      vs_rd_data_valid <= 1'b0;
      vs_wr_ready <= 1'b0;
    end else begin
      cycle++;

      // read data taken
      if (vs_rd_data_valid && !vs_rd_data_ready) begin
        held_returns++;
      end
      if (vs_rd_data_valid && vs_rd_data_ready) begin
        pending_reads[returns[0].address]--;
        void'(returns.pop_front());
        outstanding--;
        taken++;
      end

      // requests, a read seeing memory as it was before a write in the same cycle
      if (vs_rd_valid && vs_rd_ready) begin
        reads++;
        read_order.push_back(vs_rd_addr);
        outstanding++;
        if (outstanding > outstanding_max) begin
          outstanding_max = outstanding;
        end
        if (pending_reads.exists(vs_rd_addr)) begin
          pending_reads[vs_rd_addr]++;
        end else begin
          pending_reads[vs_rd_addr] = 1;
        end
        if (single_queue) begin
          commands.push_back('{1'b0, vs_rd_addr, 64'd0, 8'd0});
          queued_reads++;
        end else begin
          accept_read(vs_rd_addr);
        end
      end
      if (vs_wr_valid && vs_wr_ready) begin
        count_write(vs_wr_addr, vs_wr_mask);
        if (single_queue) begin
          commands.push_back('{1'b1, vs_wr_addr, vs_wr_data, vs_wr_mask});
        end else begin
          apply_write(vs_wr_addr, vs_wr_data, vs_wr_mask);
        end
      end

      // one command queue, executed in order, two commands a cycle
      if (single_queue) begin
        for (int n = 0; n < 2 && commands.size() > 0; n++) begin
          if (commands[0].write) begin
            apply_write(commands[0].address, commands[0].data, commands[0].mask);
          end else if (returns.size() < RETURN_DEPTH) begin
            accept_read(commands[0].address);
            queued_reads--;
          end else begin
            break;
          end
          void'(commands.pop_front());
        end
      end

      // outputs for the next cycle, where answer_now accepts both requests and offers the oldest
      // read at once, which then stays offered until it is taken
      if (returns.size() > 0
          && (returns[0].due <= cycle || answer_now || (vs_rd_data_valid && !vs_rd_data_ready))) begin
        vs_rd_data_valid <= 1'b1;
        vs_rd_data <= returns[0].data;
      end else begin
        vs_rd_data_valid <= 1'b0;
        vs_rd_data <= 64'($urandom) << 32 | 64'($urandom);
      end
      rd_stall = stalled(rd_stall_left, rd_stall_permille, rd_stall_max);
      wr_stall = stalled(wr_stall_left, wr_stall_permille, wr_stall_max);
      if (single_queue) begin
        vs_rd_ready <= ((!rd_stall && hold_reads == 0) || answer_now)
                       && queued_reads < QUEUE_READS && commands.size() < QUEUE_DEPTH - 1;
        vs_wr_ready <= ((!wr_stall && hold_writes == 0) || answer_now) && commands.size() < QUEUE_DEPTH - 1;
      end else begin
        vs_rd_ready <= ((!rd_stall && hold_reads == 0) || answer_now) && outstanding < OUTSTANDING_LIMIT;
        vs_wr_ready <= (!wr_stall && hold_writes == 0) || answer_now;
      end
      answer_now = 1'b0;
      if (hold_writes > 0) begin
        hold_writes--;
      end
      if (hold_reads > 0) begin
        hold_reads--;
      end
    end
  end

endmodule
