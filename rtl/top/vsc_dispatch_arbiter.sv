module vsc_dispatch_arbiter (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                credit_ok,

  input  logic                update_request,
  input  logic [45:0]         update_payload,
  output logic                update_grant,

  input  logic [3:0]          request,
  input  logic [3:0]          split,
  input  logic [3:0][5:0]     word,
  input  logic [3:0][21:0]    segment,
  input  logic [3:0][21:0]    second,
  output logic [3:0]          grant,

  input  logic [23:0]         column_base,
  input  logic [15:0]         column_r,
  input  logic [7:0]          column_f,

  output logic                second_pending,
  output logic                dispatch,

  output logic                sd_valid,
  output logic                sd_cmd,
  output logic [1:0]          sd_tile,
  output logic [45:0]         sd_payload,
  output logic                tkt_valid,
  output logic [23:0]         tkt_addr,
  output logic [1:0]          tkt_tile,
  output logic                tkt_split
);

  localparam int BUSY_W = $clog2(vsc_pkg::T_SEG);
  localparam logic [BUSY_W-1:0] BUSY_FULL = BUSY_W'(vsc_pkg::T_SEG - 1);

  logic [3:0][BUSY_W-1:0] busy;
  logic [3:0]             free_now;
  logic [3:0]             free_next;
  logic [3:0]             eligible;
  logic [1:0]             pointer;
  logic                   found;
  logic [1:0]             pick;
  logic [1:0]             candidate;
  logic [1:0]             second_tile;
  logic [21:0]            second_fields;
  logic [23:0]            second_column;
  logic [21:0]            picked;
  logic [3:0]             load_busy;

  // tile occupancy mirrors: a tile takes a segment every T_SEG cycles
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      free_now[t] = (busy[t] == '0);
      free_next[t] = (busy[t] <= BUSY_W'(1));
    end
  end

  // a split pair needs tile t now and tile t + 1 in the next cycle
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      eligible[t] = request[t] && free_now[t] && (!split[t] || free_next[(t + 1) % 4])
                 && credit_ok && !second_pending && !update_request;
    end
  end

  // round robin from the walker after the last one served
  always_comb begin
    found = 1'b0;
    pick = 2'd0;
    for (int n = 1; n <= 4; n++) begin
      candidate = pointer + 2'(n);
      if (!found && eligible[candidate]) begin
        found = 1'b1;
        pick = candidate;
      end
    end
  end

  assign grant = found ? (4'b0001 << pick) : 4'b0000;
  assign update_grant = update_request && !second_pending;
  assign dispatch = found || second_pending;
  assign picked = segment[pick];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= 2'd0;
      second_pending <= 1'b0;
      busy <= '0;
    end else begin
      if (found) begin
        pointer <= pick;
      end
      second_pending <= found && split[pick];
      for (int t = 0; t < 4; t++) begin
        if (load_busy[t]) begin
          busy[t] <= BUSY_FULL;
        end else if (busy[t] != '0) begin
          busy[t] <= busy[t] - BUSY_W'(1);
        end
      end
    end
  end

  always_comb begin
    load_busy = 4'b0000;
    if (second_pending) begin
      load_busy[second_tile] = 1'b1;
    end
    if (found) begin
      load_busy[pick] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (found) begin
      second_tile <= pick + 2'd1;
      second_fields <= second[pick];
      second_column <= {column_f, column_r};
    end
  end

  // dispatch bus and ticket
  always_comb begin
    sd_valid = second_pending || update_grant || found;
    sd_cmd = vsc_pkg::SD_SEGMENT;
    sd_tile = pick;
    sd_payload = {picked[21:16], column_f, column_r, picked[15:0]};
    if (second_pending) begin
      sd_tile = second_tile;
      sd_payload = {second_fields[21:16], second_column, second_fields[15:0]};
    end else if (update_grant) begin
      sd_cmd = vsc_pkg::SD_FRAME_UPDATE;
      sd_tile = 2'd0;
      sd_payload = update_payload;
    end
  end

  assign tkt_valid = found;
  assign tkt_addr = column_base + {18'd0, word[pick]};
  assign tkt_tile = pick;
  assign tkt_split = found && split[pick];

endmodule
