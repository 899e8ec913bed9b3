module vsc_sweep_averager
  import vsc_pkg::settings_t;
(
  input  logic        clk,
  // the assertions' disable terms read the asynchronous reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,

  input  logic        tkt_valid,
  input  logic [23:0] tkt_addr,
  input  logic [1:0]  tkt_tile,
  input  logic        tkt_split,
  // only the weight and the fresh flag concern the averager
  /* verilator lint_off UNUSEDSIGNAL */
  input  settings_t   set_active,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        avg_credit_ok,
  output logic        avg_empty,

  input  logic        in_vr_valid,
  input  logic [7:0]  in_vr_mask,
  input  logic [63:0] in_vr_data,

  output logic [23:0] vs_rd_addr,
  output logic        vs_rd_valid,
  input  logic        vs_rd_ready,
  input  logic [63:0] vs_rd_data,
  input  logic        vs_rd_data_valid,
  output logic        vs_rd_data_ready,
  output logic [23:0] vs_wr_addr,
  output logic [63:0] vs_wr_data,
  output logic [7:0]  vs_wr_mask,
  output logic        vs_wr_valid,
  input  logic        vs_wr_ready,

  input  logic        lat_clear,
  output logic [31:0] lat_min,
  output logic [31:0] lat_max,
  output logic        word_written
);

  // the blend register holds one word besides the two entries of the write queue
  localparam int WRITE_ROOM = 3;

  logic        fresh;
  logic [8:0]  now;

  // tickets
  logic        ticket_valid;
  logic [23:0] ticket_addr;
  logic [1:0]  ticket_tile;
  logic        ticket_split;
  logic [8:0]  ticket_stamp;
  logic [5:0]  ticket_count;

  // read requests and old words
  logic        read_push;
  logic        read_pop;
  logic [3:0]  read_valid;
  logic        old_push;
  logic        old_pop;
  logic [63:0] old_head;
  logic [4:0]  old_count;

  // result word
  logic        merge_valid;
  logic [7:0]  merge_mask;
  logic [63:0] merge_data;
  logic        first_half;
  logic        complete;
  logic [7:0]  word_mask;
  logic [63:0] word_data;

  // park, bypass and drain
  logic        park_waiting;
  logic [2:0]  park_reading;
  logic        park_idle;
  logic        old_ready;
  logic [2:0]  writes_pending;
  logic        write_room;
  logic        bypass;
  logic        park_write;
  logic        park_read;
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [63:0] park_wdata;
  logic [31:0] park_waddr;
  logic [63:0] park_rdata;
  logic [31:0] park_raddr;
  logic [63:0] park_data_q;
  logic [31:0] park_addr_q;
  logic        park_clk;

  // blend and write-back
  logic [8:0]  weight;
  logic        blend_valid;
  logic        blend_load;
  logic        blend_push;
  logic [63:0] new_operand;
  logic [63:0] old_operand;
  logic [71:0] difference;
  logic [23:0] blend_addr;
  logic [7:0]  blend_mask;
  logic [71:0] blend_difference;
  logic [63:0] blend_old;
  logic [63:0] blended;
  logic [1:0]  write_valid;
  logic [95:0] write_head;
  logic        write_accept;

  // credits
  logic [8:0]  credits;
  logic [8:0]  credits_next;

  assign fresh = set_active.fresh;

  // cycle stamp for the latency monitor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= 9'd0;
    end else begin
      now <= now + 9'd1;
    end
  end

  // ticket queue
  vsc_ticket_queue u_tickets (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (tkt_valid),
    .push_addr  (tkt_addr),
    .push_tile  (tkt_tile),
    .push_split (tkt_split),
    .push_stamp (now),
    .pop        (complete),
    .head_valid (ticket_valid),
    .head_addr  (ticket_addr),
    .head_tile  (ticket_tile),
    .head_split (ticket_split),
    .head_stamp (ticket_stamp),
    .count      (ticket_count)
  );

  // read request queue, no reads while the sweep is fresh
  assign read_push = tkt_valid & ~fresh;
  assign read_pop = vs_rd_valid & vs_rd_ready;

  vsc_shift_queue #(
    .WIDTH (24),
    .DEPTH (4)
  ) u_read_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (read_push),
    .push_data (tkt_addr),
    .pop       (read_pop),
    .valid     (read_valid),
    .head      (vs_rd_addr)
  );

  assign vs_rd_valid = read_valid[0];

  // old-word queue
  assign old_push = vs_rd_data_valid & vs_rd_data_ready;

  vsc_old_word_queue u_old_words (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (old_push),
    .push_data (vs_rd_data),
    .pop       (old_pop),
    .ready     (vs_rd_data_ready),
    .head      (old_head),
    .count     (old_count)
  );

  // merge of split pairs, the first half known from the ticket at the head
  assign first_half = in_vr_valid & ~merge_valid & ticket_split;
  assign complete = in_vr_valid & (merge_valid | ~ticket_split);
  assign word_mask = in_vr_mask | (merge_mask & {8{merge_valid}});
  assign word_data = in_vr_data | (merge_data & {64{merge_valid}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= first_half;
    end
  end

  always_ff @(posedge clk) begin
    if (first_half) begin
      merge_mask <= in_vr_mask;
      merge_data <= in_vr_data;
    end
  end

  // latency per tile, the second half of a pair counted for the next tile one cycle later
  vsc_latency_monitor u_latency (
    .clk     (clk),
    .rst_n   (rst_n),
    .clear   (lat_clear),
    .measure (in_vr_valid),
    .tile    (ticket_tile + {1'b0, merge_valid}),
    .elapsed (now - ticket_stamp - 9'd1 - {8'd0, merge_valid}),
    .lat_min (lat_min),
    .lat_max (lat_max)
  );

  // park, bypass or drain
  assign park_idle = ~park_waiting & (park_reading == 3'd0);
  assign old_ready = fresh | (old_count > {4'd0, park_reading[0]} + {4'd0, park_reading[1]} + {4'd0, park_reading[2]});
  assign writes_pending = {2'd0, blend_valid} + {2'd0, write_valid[0]} + {2'd0, write_valid[1]} +
                          {2'd0, park_reading[0]} + {2'd0, park_reading[1]} + {2'd0, park_reading[2]};
  assign write_room = (writes_pending < 3'(WRITE_ROOM));

  assign bypass = complete & park_idle & old_ready & write_room;
  assign park_write = complete & ~bypass;
  assign park_read = ~park_write & park_waiting & old_ready & write_room;

  vsc_park_queue u_park (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (park_write),
    .read       (park_read),
    .waiting    (park_waiting),
    .reading    (park_reading),
    .ram_enable (ram_enable),
    .ram_write  (ram_write),
    .ram_addr   (ram_addr)
  );

  always_ff @(posedge clk) begin
    if (park_write) begin
      park_wdata <= word_data;
      park_waddr <= {word_mask, ticket_addr};
    end
  end

  vsc_sram_256x64 u_park_data (
    .clk    (clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (park_wdata),
    .rdata  (park_rdata)
  );

  vsc_sram_256x32 u_park_addr (
    .clk    (clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (park_waddr),
    .rdata  (park_raddr)
  );

  // the read data registers are clocked only in the cycle after a read
  vsc_clock_gate u_park_gate (
    .clk         (clk),
    .enable      (park_reading[1]),
    .test_enable (scan_en),
    .gclk        (park_clk)
  );

  always_ff @(posedge park_clk) begin
    park_data_q <= park_rdata;
    park_addr_q <= park_raddr;
  end

  // blend register, fed by the bypass or by a drained word with the old word at the queue head
  assign blend_load = bypass | park_reading[2];
  assign old_pop = blend_load & ~fresh;
  assign blend_push = blend_valid & ~write_valid[1];

  // a fresh sweep blends against zero with the full weight
  assign new_operand = park_reading[2] ? park_data_q : word_data;
  assign old_operand = old_head & {64{~fresh}};

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      difference[9*lane +: 9] = {1'b0, new_operand[8*lane +: 8]} - {1'b0, old_operand[8*lane +: 8]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_valid <= 1'b0;
      weight <= 9'd0;
    end else begin
      blend_valid <= blend_load | (blend_valid & ~blend_push);
      weight <= fresh ? 9'd256 : set_active.blend_w;
    end
  end

  always_ff @(posedge clk) begin
    if (blend_load) begin
      blend_difference <= difference;
      blend_old <= old_operand;
      blend_mask <= park_reading[2] ? park_addr_q[31:24] : word_mask;
      blend_addr <= park_reading[2] ? park_addr_q[23:0] : ticket_addr;
    end
  end

  vsc_blend u_blend (
    .difference (blend_difference),
    .old_data   (blend_old),
    .weight     (weight),
    .blended    (blended)
  );

  // write queue
  assign write_accept = vs_wr_valid & vs_wr_ready;

  vsc_shift_queue #(
    .WIDTH (96),
    .DEPTH (2)
  ) u_write_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (blend_push),
    .push_data ({blend_addr, blend_mask, blended}),
    .pop       (write_accept),
    .valid     (write_valid),
    .head      (write_head)
  );

  assign vs_wr_valid = write_valid[0];
  assign vs_wr_addr = write_head[95:72];
  assign vs_wr_mask = write_head[71:64];
  assign vs_wr_data = write_head[63:0];

  // credits cover tickets, parked, blended and queued words until the store takes them, and
  // dispatch holds while words are parked so that the park queue drains after a store stall
  assign credits_next = credits + {8'd0, tkt_valid} - {8'd0, word_written};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_written <= 1'b0;
      credits <= 9'd0;
      avg_credit_ok <= 1'b0;
      avg_empty <= 1'b0;
    end else begin
      word_written <= write_accept;
      credits <= credits_next;
      avg_credit_ok <= (credits + {8'd0, tkt_valid} <= 9'd254) &
                       (ticket_count + {5'd0, tkt_valid} <= 6'd34) &
                       ~read_valid[2] & ~(read_push & read_valid[1]) &
                       ~park_waiting & ~park_write;
      avg_empty <= (credits_next == 9'd0);
    end
  end

  // a result word always meets its ticket, and the halves of a pair are adjacent
  assert property (@(posedge clk) disable iff (!rst_n) !(in_vr_valid) || (ticket_valid));
  assert property (@(posedge clk) disable iff (!rst_n) !(merge_valid) || (in_vr_valid));
  assert property (@(posedge clk) disable iff (!rst_n) !(tkt_valid) || (ticket_count != 6'd36));
  assert property (@(posedge clk) disable iff (!rst_n) !(read_push) || (!read_valid[3] || read_pop));
  assert property (@(posedge clk) disable iff (!rst_n) !(old_pop) || (old_count != 5'd0));
  assert property (@(posedge clk) disable iff (!rst_n) !(blend_load) || (!blend_valid || blend_push));
  assert property (@(posedge clk) disable iff (!rst_n) writes_pending <= 3'(WRITE_ROOM));
  assert property (@(posedge clk) disable iff (!rst_n) credits <= 9'd256);

endmodule
