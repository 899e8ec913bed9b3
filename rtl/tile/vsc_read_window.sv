module vsc_read_window (
  input  logic                      clk,
  input  logic                      window_clk,
  input  logic                      rst_n,
  // the block's reset pin, so that no assertion judges the first edge before the
  // station chain has reset the tile
  input  logic                      pin_rst_n,
  input  logic [1:0]                index,

  input  logic                      command_valid,
  input  logic                      command_cmd,
  input  logic [45:0]               command_payload,

  output logic                      read_valid,
  output logic [1:0]                read_slot_a,
  output logic [1:0]                read_slot_b,
  output logic [1:0][7:0]           read_address,
  input  logic [2:0][1:0][63:0]     read_data,

  output logic                      window_enable,
  input  logic                      window_select,
  output logic [1:0][3:0][1:0][7:0] window,

  output logic                      lane_valid,
  output logic [15:0]               lane_b0,
  output logic [9:0]                lane_db,
  output logic [5:0]                lane_gb0,
  output logic [7:0]                lane_rf,
  output logic [7:0]                lane_f,
  output logic [2:0]                lane_v0,
  output logic [2:0]                lane_nm1,
  output logic                      lane_buffer
);

  typedef struct packed {
    logic [1:0] step;
    logic [2:0] position;
    logic       parity;
    logic [1:0] slot_a;
    logic [1:0] slot_b;
    logic       buffer;
  } fill_t;

  localparam int FILL_DELAY = 3;

  logic                      segment_start;
  logic                      frame_load;
  logic [5:0]                segment_gb0;
  logic [3:0]                segment_local_beam;
  logic [2:0]                segment_even_row;

  logic [1:0]                frame_slot_a;
  logic [1:0]                frame_slot_b;
  logic [9:0]                frame_db;

  logic                      read_busy;
  logic [1:0]                read_step;
  logic                      fill_buffer;

  logic [2:0]                context_even_row;
  logic [2:0]                context_odd_row;
  logic [4:0]                context_word;
  logic [2:0]                context_position;
  logic                      context_parity;
  logic [1:0]                context_slot_a;
  logic [1:0]                context_slot_b;
  logic [15:0]               context_b0;
  logic [9:0]                context_db;
  logic [7:0]                context_f;
  logic [2:0]                context_v0;
  logic [2:0]                context_nm1;
  logic [7:0]                context_rf;

  fill_t                     request_fill;
  logic [FILL_DELAY-1:0]     fill_valid_q;
  fill_t                     fill_q [FILL_DELAY];
  fill_t                     fill;
  logic                      fill_valid;

  logic [2:0][1:0][63:0]     read_q;
  logic [2:0]                next_position;
  // kept apart from the slot select, so that each slot's channel sends out only its own 32 bits
  (* keep *) logic [2:0][1:0][1:0][7:0] neighbor;
  logic [1:0][1:0][1:0][7:0] sample;
  logic                      write_near;
  logic                      write_far;
  logic [1:0][1:0][3:0][1:0][7:0] window_q;

  // command decode
  assign segment_start = command_valid && command_cmd == vsc_pkg::SD_SEGMENT;
  assign frame_load = command_valid && command_cmd == vsc_pkg::SD_FRAME_UPDATE;
  assign segment_gb0 = command_payload[15:10];
  assign segment_local_beam = 4'(segment_gb0 - 6'(15 * index));
  assign segment_even_row = 3'((5'(segment_local_beam) + 5'd1) >> 1);

  // latest frame update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_slot_a <= '0;
      frame_slot_b <= '0;
      frame_db <= '0;
    end else if (frame_load) begin
      frame_slot_a <= command_payload[1:0];
      frame_slot_b <= command_payload[3:2];
      frame_db <= command_payload[13:4];
    end
  end

  // read sequencer, four reads per macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_step <= '0;
      fill_buffer <= 1'b0;
    end else if (segment_start) begin
      read_busy <= 1'b1;
      read_step <= '0;
      fill_buffer <= ~fill_buffer;
    end else if (read_busy) begin
      read_busy <= read_step != 2'd3;
      read_step <= read_step + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_start) begin
      context_even_row <= segment_even_row;
      context_odd_row <= segment_local_beam[3:1];
      context_word <= command_payload[31:27];
      context_position <= command_payload[26:24];
      context_parity <= segment_local_beam[0];
      context_slot_a <= frame_slot_a;
      context_slot_b <= frame_slot_b;
      context_b0 <= command_payload[15:0];
      context_db <= frame_db;
      context_rf <= command_payload[23:16];
      context_f <= command_payload[39:32];
      context_v0 <= command_payload[42:40];
      context_nm1 <= command_payload[45:43];
    end
  end

  // read requests: two rows per macro, words m and m + 1
  // rows past local beam 15 and word 32 wrap; they only fill window entries that no voxel reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_busy;
    end
  end

  always_ff @(posedge clk) begin
    read_address[0] <= {context_even_row + 3'(read_step[1]), context_word + 5'(read_step[0])};
    read_address[1] <= {context_odd_row + 3'(read_step[1]), context_word + 5'(read_step[0])};
    read_slot_a <= context_slot_a;
    read_slot_b <= context_slot_b;
    request_fill.step <= read_step;
    request_fill.position <= context_position;
    request_fill.parity <= context_parity;
    request_fill.slot_a <= context_slot_a;
    request_fill.slot_b <= context_slot_b;
    request_fill.buffer <= fill_buffer;
  end

  // fill control follows the reads to the data registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid_q <= '0;
    end else begin
      fill_valid_q <= {fill_valid_q[FILL_DELAY-2:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    fill_q[0] <= request_fill;
    for (int stage = 1; stage < FILL_DELAY; stage++) begin
      fill_q[stage] <= fill_q[stage-1];
    end
  end

  assign fill = fill_q[FILL_DELAY-1];
  assign fill_valid = fill_valid_q[FILL_DELAY-1];
  assign window_enable = fill_valid;

  // lane context, taken in the last read cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= read_busy && read_step == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (read_busy && read_step == 2'd3) begin
      lane_b0 <= context_b0;
      lane_db <= context_db;
      lane_gb0 <= context_b0[15:10];
      lane_rf <= context_rf;
      lane_f <= context_f;
      lane_v0 <= context_v0;
      lane_nm1 <= context_nm1;
      lane_buffer <= fill_buffer;
    end
  end

  // read data registers at the macro pins
  always_ff @(posedge clk) begin
    read_q <= read_data;
  end

  // neighbor select: sample ri from word m, ri + 1 from word m or m + 1
  assign next_position = fill.position + 3'd1;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      for (int parity = 0; parity < 2; parity++) begin
        neighbor[slot][parity][0] = read_q[slot][parity][8 * fill.position +: 8];
        neighbor[slot][parity][1] = read_q[slot][parity][8 * next_position +: 8];
      end
    end
  end

  always_comb begin
    for (int frame = 0; frame < 2; frame++) begin
      case (frame == 0 ? fill.slot_a : fill.slot_b)
        2'd0: sample[frame] = neighbor[0];
        2'd1: sample[frame] = neighbor[1];
        default: sample[frame] = neighbor[2];
      endcase
    end
  end

  assign write_near = fill_valid && !fill.step[0];
  assign write_far = fill_valid && (fill.step[0] == (fill.position == 3'd7));

  // double window buffer, beam w of the window in parity w ^ parity
  always_ff @(posedge window_clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int frame = 0; frame < 2; frame++) begin
        for (int beam = 0; beam < 4; beam++) begin
          if (fill.buffer == 1'(buffer) && fill.step[1] == 1'(beam >> 1)) begin
            if (write_near) begin
              window_q[buffer][frame][beam][0] <= sample[frame][(beam & 1) ^ int'(fill.parity)][0];
            end
            if (write_far) begin
              window_q[buffer][frame][beam][1] <= sample[frame][(beam & 1) ^ int'(fill.parity)][1];
            end
          end
        end
      end
    end
  end

  assign window = window_q[window_select];

  // segment checks
  for (genvar gap = 1; gap < vsc_pkg::T_SEG; gap++) begin : g_spacing
    assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) !(segment_start && $past(segment_start, gap)));
  end

  assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) !(segment_start && command_payload[31:24] == 8'hff));

  assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n)
    !segment_start || (32'(command_payload[15:0]) + 32'(command_payload[45:43]) * 32'(frame_db)) >> 10
                      <= 32'(segment_gb0) + 32'd2);

endmodule
