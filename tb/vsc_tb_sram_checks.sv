package vsc_tb_access;

  // what each tile's commands ask for in the next cycle, and whether its pins are judged
  logic [2:0][1:0] enable_wanted [4];
  logic [2:0][1:0] write_wanted [4];
  logic            lanes_busy [4];
  logic            judged [4];
  logic            lane_gate [4];

  // checks in place
  int beam_macros [4];
  int lane_gates [4];
  int macros;
  int tiles;

  // the digit after the first place where key is followed by one, else -1
  function automatic int digit_after(input string path, input string key);
    byte digit;
    for (int at = 0; at + key.len() < path.len(); at++) begin
      digit = path.getc(at + key.len());
      if (path.substr(at, at + key.len() - 1) == key && digit >= "0" && digit <= "9") begin
        return int'(digit - "0");
      end
    end
    return -1;
  endfunction

  function automatic bit contains(input string path, input string key);
    for (int at = 0; at + key.len() <= path.len(); at++) begin
      if (path.substr(at, at + key.len() - 1) == key) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage

// at the pins of every SRAM macro
module vsc_tb_sram_check (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN
);

  int   tile = -1;
  int   slot = -1;
  int   parity = -1;
  logic beam = 1'b0;
  logic judged;
  logic enable_wanted;
  logic write_wanted;

  // instance names are used because the mutant and gate-level runs keep no internal net names
  initial begin
    string path;
    path = $sformatf("%m");
    vsc_tb_access::macros++;
    slot = vsc_tb_access::digit_after(path, "u_beam_s");
    if (slot >= 0) begin
      tile = vsc_tb_access::digit_after(path, "u_tile_");
      parity = vsc_tb_access::contains(path, $sformatf("u_beam_s%0d_odd", slot)) ? 1
             : vsc_tb_access::contains(path, $sformatf("u_beam_s%0d_even", slot)) ? 0 : -1;
      if (tile < 0 || tile > 3 || slot > 2 || parity < 0) begin
        $error("%m: beam store macro without a tile, slot and parity in its name");
      end else begin
        vsc_tb_access::beam_macros[tile]++;
        beam = 1'b1;
      end
    end
  end

  always_comb begin
    judged = beam && vsc_tb_access::judged[tile[1:0]];
    enable_wanted = vsc_tb_access::enable_wanted[tile[1:0]][slot[1:0]][parity[0]];
    write_wanted = vsc_tb_access::write_wanted[tile[1:0]][slot[1:0]][parity[0]];
  end

  // the kit's macro takes no read and write in one access
  assert property (@(posedge A_CLK) !(A_WEN === 1'b1 && A_REN === 1'b1))
    else $error("A_WEN and A_REN both high");

  assert property (@(posedge A_CLK) !judged || A_MEN !== 1'b1 || enable_wanted)
    else $error("enabled in a cycle with no access requested");

  assert property (@(posedge A_CLK) !judged || A_MEN === 1'b1 || !enable_wanted)
    else $error("access requested but the macro is not enabled");

  assert property (@(posedge A_CLK) !judged || A_WEN === write_wanted)
    else $error("A_WEN is %b, a write was %0srequested", A_WEN, write_wanted ? "" : "not ");

endmodule

// at the enable pin of every clock gate cell; the lanes' gate is judged
module vsc_tb_gate_check (
  input logic CLK,
  input logic GATE
);

  int   tile = -1;
  logic lanes = 1'b0;
  logic judged;
  logic busy;

  initial begin
    string path;
    path = $sformatf("%m");
    if (vsc_tb_access::contains(path, "u_lane_gate")) begin
      tile = vsc_tb_access::digit_after(path, "u_tile_");
      if (tile < 0 || tile > 3) begin
        $error("%m: lane clock gate without a tile in its name");
      end else begin
        vsc_tb_access::lane_gates[tile]++;
        lanes = 1'b1;
      end
    end
  end

  always @(GATE or lanes) begin
    if (lanes) begin
      vsc_tb_access::lane_gate[tile[1:0]] = GATE;
    end
  end

  always_comb begin
    judged = lanes && vsc_tb_access::judged[tile[1:0]];
    busy = vsc_tb_access::lanes_busy[tile[1:0]];
  end

  assert property (@(posedge CLK) !judged || GATE !== 1'b1 || busy)
    else $error("lane clock enabled while the tile holds no segment");

endmodule

// what the commands at a tile's ports ask of its beam store and lanes, one cycle ahead
module vsc_tb_tile_check (
  input logic        clk,
  input logic        reset_n,
  input logic [1:0]  index,
  input logic        write_valid,
  input logic [3:0]  write_mask,
  input logic [1:0]  write_slot,
  input logic [5:0]  write_beam,
  input logic        command_valid,
  input logic        command_cmd,
  input logic [1:0]  command_tile,
  input logic [45:0] command_payload
);

  localparam int DEPTH = 32;
  localparam int LT = vsc_pkg::LT;

  int                   tile = -1;
  logic                 armed = 1'b0;
  logic [2:0][1:0]      write_request;
  logic                 segment;
  logic                 frame_update;
  int                   delay;

  // bit 0 is the cycle that has just ended
  logic [DEPTH-1:0]      segment_history;
  logic [DEPTH-1:0]      frame_history;
  logic [DEPTH-1:0][3:0] slot_history;
  logic [DEPTH-1:0]      gate_history;
  logic [3:0]            frame_slots;
  // slots read k cycles after the next
  logic [7:0][2:0]       planned;

  initial begin
    tile = vsc_tb_access::digit_after($sformatf("%m"), "u_tile_");
    if (tile < 0 || tile > 3) begin
      $error("%m: tile without a number in its name");
    end else begin
      vsc_tb_access::tiles++;
    end
  end

  // nothing is judged before the first reset, since the registers may start anywhere
  always @(posedge clk) begin
    if (!reset_n) begin
      armed <= 1'b1;
    end
  end

  always @(reset_n or armed or tile) begin
    vsc_tb_access::judged[tile[1:0]] = armed && reset_n;
  end

  // a write goes to the macro of its slot that holds its local beam's parity (15 * index
  // has the parity of index)
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      for (int parity = 0; parity < 2; parity++) begin
        write_request[slot][parity] = write_valid && write_mask[index] && write_slot == 2'(slot)
                                      && (write_beam[0] ^ index[0]) == 1'(parity);
      end
    end
  end

  assign segment = command_valid && command_cmd == vsc_pkg::SD_SEGMENT && command_tile == index;
  assign frame_update = command_valid && command_cmd == vsc_pkg::SD_FRAME_UPDATE;
  assign delay = 2 * (3 - int'(index));

  // the equalizer presents a command E = 2 (3 - index) cycles after the station holds it. A
  // segment presented in cycle c reads slots A and B of the latest frame update, both
  // parities, in cycles c + 3 to c + 6, and it is in the tile's pipeline until its word
  // reaches the result register in cycle c + Lt.
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      segment_history = '0;
      frame_history = '0;
      slot_history = '0;
      gate_history = '0;
      frame_slots = '0;
      planned = '0;
      vsc_tb_access::enable_wanted[tile[1:0]] <= '0;
      vsc_tb_access::write_wanted[tile[1:0]] <= '0;
      vsc_tb_access::lanes_busy[tile[1:0]] <= 1'b0;
    end else begin
      segment_history = {segment_history[DEPTH-2:0], segment};
      frame_history = {frame_history[DEPTH-2:0], frame_update};
      slot_history = {slot_history[DEPTH-2:0], command_payload[3:0]};
      gate_history = {gate_history[DEPTH-2:0], vsc_tb_access::lane_gate[tile[1:0]] === 1'b1};
      planned = planned >> 3;
      if (frame_history[delay]) begin
        frame_slots = slot_history[delay];
      end
      if (segment_history[delay]) begin
        for (int ahead = 2; ahead <= 5; ahead++) begin
          planned[ahead][frame_slots[1:0]] = 1'b1;
          planned[ahead][frame_slots[3:2]] = 1'b1;
        end
      end

      for (int slot = 0; slot < 3; slot++) begin
        vsc_tb_access::enable_wanted[tile[1:0]][slot] <= write_request[slot] | {2{planned[0][slot]}};
      end
      vsc_tb_access::write_wanted[tile[1:0]] <= write_request;
      vsc_tb_access::lanes_busy[tile[1:0]] <= |((segment_history >> delay) & DEPTH'((1 << (LT - 1)) - 1));
    end
  end

  // the lanes of every segment are clocked in at least one cycle of its pipeline
  assert property (@(posedge clk) !(armed && reset_n) || !segment_history[delay + LT - 1]
                                  || (gate_history & DEPTH'((1 << (LT - 1)) - 1)) != '0)
    else $error("a segment left the pipeline but the lane clock was never enabled for it");

endmodule

// every check must be in place, or a renamed instance would leave it out unnoticed
module vsc_tb_access_count;

  localparam int TOP_MACROS = 4;

  initial begin
    #1;
    if (vsc_tb_access::tiles != 4) begin
      $error("%m: %0d tiles checked, expected 4", vsc_tb_access::tiles);
    end
    for (int tile = 0; tile < 4; tile++) begin
      if (vsc_tb_access::beam_macros[tile] != 6 || vsc_tb_access::lane_gates[tile] != 1) begin
        $error("%m: tile %0d has %0d beam store macros and %0d lane clock gates checked, expected 6 and 1",
               tile, vsc_tb_access::beam_macros[tile], vsc_tb_access::lane_gates[tile]);
      end
    end
    if (vsc_tb_access::macros != 24 + TOP_MACROS) begin
      $error("%m: %0d SRAM macros checked, expected %0d", vsc_tb_access::macros, 24 + TOP_MACROS);
    end
  end

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist vsc_tb_sram_check u_access_check (
  .A_CLK (A_CLK),
  .A_MEN (A_MEN),
  .A_WEN (A_WEN),
  .A_REN (A_REN)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist vsc_tb_sram_check u_access_check (
  .A_CLK (A_CLK),
  .A_MEN (A_MEN),
  .A_WEN (A_WEN),
  .A_REN (A_REN)
);

bind sg13g2_slgcp_1 vsc_tb_gate_check u_access_check (
  .CLK  (CLK),
  .GATE (GATE)
);

// tile ports only, which every form of the tile keeps
bind vsc_tile vsc_tb_tile_check u_access_check (
  .clk             (clk),
  .reset_n         (east_ctl_rst_n),
  .index           (west_ctl_index),
  .write_valid     (east_bw_valid),
  .write_mask      (east_bw_mask),
  .write_slot      (east_bw_slot),
  .write_beam      (east_bw_beam),
  .command_valid   (east_sd_valid),
  .command_cmd     (east_sd_cmd),
  .command_tile    (east_sd_tile),
  .command_payload (east_sd_payload)
);

bind vsc_top vsc_tb_access_count u_access_count ();
