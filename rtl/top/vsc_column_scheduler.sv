module vsc_column_scheduler
  import vsc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               gap_ready,
  input  logic [1:0]         gap_slot_a,
  input  logic [1:0]         gap_slot_b,
  input  logic signed [15:0] gap_angle_a,
  input  logic signed [15:0] gap_angle_b,
  input  logic               gap_sweep_start,
  input  logic               gap_dir,
  output logic               gap_take,
  output logic               gap_retire,

  input  settings_t          set_pending,
  input  logic               set_pending_ok,
  output logic               fresh_used,
  output settings_t          set_active,

  input  logic               avg_credit_ok,
  input  logic               avg_empty,

  output logic               sched_sd_valid,
  output logic               sched_sd_cmd,
  output logic [1:0]         sched_sd_tile,
  output logic [45:0]        sched_sd_payload,
  output logic               tkt_valid,
  output logic [23:0]        tkt_addr,
  output logic [1:0]         tkt_tile,
  output logic               tkt_split
);

  typedef enum logic [2:0] {
    IDLE,
    SWEEP_WAIT,
    TABLE,
    GAP_CHECK,
    SETUP,
    SCAN,
    RETIRE
  } state_t;

  localparam logic [5:0] DRAIN = 6'(ROUND_TRIP + 1);
  localparam logic signed [15:0] ANGLE_LIMIT = 16'sd14563;

  state_t             state;
  logic [1:0]         slot_a;
  logic [1:0]         slot_b;
  logic signed [15:0] angle_a;
  logic signed [15:0] angle_b;
  logic               first_gap;
  logic               sweep_dir;
  logic signed [15:0] front;
  logic signed [15:0] front_now;
  logic               beyond;
  logic               in_range;
  logic               rising;
  logic [15:0]        gap_size;
  logic signed [15:0] th_lo;
  logic signed [15:0] th_hi;
  logic [5:0]         words;
  logic [5:0]         drain;
  logic               update_owed;
  logic               update_request;
  logic               update_grant;
  logic [45:0]        update_payload;
  logic               scan_done;

  logic               sweep_load;
  logic               table_start;
  logic               table_busy;
  logic [3:0]         sector_valid;
  logic [3:0][8:0]    sector_first;
  logic [3:0][8:0]    sector_last;
  logic [3:0][15:0]   sector_b_first;
  logic [3:0][15:0]   sector_b_word;
  logic [2:0]         sector_shared;

  logic               setup_start;
  logic               setup_done;
  logic               cs_load_lo;
  logic               cs_load_hi;
  logic signed [17:0] cs_c;
  logic signed [17:0] cs_s;
  logic               rows_start;
  logic               row_valid;
  logic [8:0]         row_k;
  logic [17:0]        row_index;
  logic [8:0]         row_j_lo;
  logic [8:0]         row_j_hi;
  logic               row_take;
  logic               rows_finished;
  logic               col_valid;
  logic [15:0]        col_r;
  logic [7:0]         col_f;
  logic [23:0]        col_base;
  logic               col_take;
  logic               columns_idle;

  logic [15:0]        column_r;
  logic [7:0]         column_f;
  logic [23:0]        column_base;
  logic [3:0]         request;
  logic [3:0]         last;
  logic [3:0]         split;
  logic [3:0]         walker_free;
  logic [3:0][5:0]    word;
  logic [3:0][21:0]   segment;
  logic [3:0][21:0]   second;
  logic [3:0]         grant;
  logic               second_pending;
  logic               dispatch;

  // gap geometry
  always_ff @(posedge clk) begin
    if (gap_take) begin
      slot_a <= gap_slot_a;
      slot_b <= gap_slot_b;
      angle_a <= gap_angle_a;
      angle_b <= gap_angle_b;
      first_gap <= gap_sweep_start;
      sweep_dir <= gap_dir;
    end
  end

  // scan front: a gap covers only the angles that its sweep has not yet covered, and
  // gaps with a frame angle beyond 80 degrees are skipped
  assign front_now = first_gap ? angle_a : front;
  assign beyond = sweep_dir ? (angle_b < front_now) : (angle_b > front_now);
  assign in_range = (angle_a >= -ANGLE_LIMIT) && (angle_a <= ANGLE_LIMIT)
                 && (angle_b >= -ANGLE_LIMIT) && (angle_b <= ANGLE_LIMIT);

  always_ff @(posedge clk) begin
    if (state == GAP_CHECK) begin
      if (beyond) begin
        front <= angle_b;
      end
      rising <= (angle_b > angle_a);
      gap_size <= (angle_b > angle_a) ? 16'(angle_b - angle_a) : 16'(angle_a - angle_b);
      th_lo <= sweep_dir ? angle_b : front_now;
      th_hi <= sweep_dir ? front_now : angle_b;
    end
  end

  assign update_payload = {32'd0, set_active.db, slot_b, slot_a};

  // gap sequence
  assign gap_take = (state == IDLE) && gap_ready;
  assign sweep_load = (state == SWEEP_WAIT) && avg_empty;
  assign scan_done = rows_finished && columns_idle && (request == 4'b0000) && !second_pending;

  // the frame update goes just ahead of the gap's first segment, so a gap without
  // words sends none
  assign update_request = update_owed && (request != 4'b0000);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      set_active <= '0;
      words <= 6'd0;
      fresh_used <= 1'b0;
      update_owed <= 1'b0;
      gap_retire <= 1'b0;
      table_start <= 1'b0;
      setup_start <= 1'b0;
      rows_start <= 1'b0;
    end else begin
      fresh_used <= 1'b0;
      gap_retire <= 1'b0;
      table_start <= sweep_load;
      setup_start <= 1'b0;
      rows_start <= (state == SETUP) && setup_done;
      if (update_grant) begin
        update_owed <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (gap_ready) begin
            state <= gap_sweep_start ? SWEEP_WAIT : GAP_CHECK;
          end
        end
        SWEEP_WAIT: begin
          if (sweep_load) begin
            state <= TABLE;
            set_active <= set_pending_ok ? set_pending : '0;
            words <= 6'((10'(set_pending.nx) + 10'd7) >> 3);
            fresh_used <= set_pending_ok && set_pending.fresh;
          end
        end
        TABLE: begin
          if (!table_start && !table_busy) begin
            state <= GAP_CHECK;
          end
        end
        GAP_CHECK: begin
          // a gap beyond the front has thB != thA, so G = 0 needs no test of its own
          if (set_active.enable && beyond && in_range) begin
            state <= SETUP;
            setup_start <= 1'b1;
            update_owed <= 1'b1;
          end else begin
            state <= RETIRE;
          end
        end
        SETUP: begin
          // the row walker starts once both boundaries are loaded
          if (rows_start) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (scan_done) begin
            state <= RETIRE;
            update_owed <= 1'b0;
          end
        end
        default: begin
          if (drain == 6'd0) begin
            state <= IDLE;
            gap_retire <= 1'b1;
          end
        end
      endcase
    end
  end

  // words of a slot stay in flight for one round trip after their dispatch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= 6'd0;
    end else if (dispatch) begin
      drain <= DRAIN;
    end else if (drain != 6'd0) begin
      drain <= drain - 6'd1;
    end
  end

  vsc_sector_table u_sector_table (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (table_start),
    .nx      (set_active.nx),
    .b0      (set_active.b0),
    .db      (set_active.db),
    .busy    (table_busy),
    .valid   (sector_valid),
    .first   (sector_first),
    .last    (sector_last),
    .b_first (sector_b_first),
    .b_word  (sector_b_word),
    .shared  (sector_shared)
  );

  vsc_column_unit u_column_unit (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .setup_start (setup_start),
    .th_lo       (th_lo),
    .th_hi       (th_hi),
    .gap_size    (gap_size),
    .setup_done  (setup_done),
    .cs_load_lo  (cs_load_lo),
    .cs_load_hi  (cs_load_hi),
    .cs_c        (cs_c),
    .cs_s        (cs_s),
    .th_a        (angle_a),
    .rising      (rising),
    .yc          (set_active.yc),
    .zoff        (set_active.zoff),
    .sc          (set_active.sc),
    .ro          (set_active.ro),
    .vol_base    (set_active.vol_base),
    .words       (words),
    .row_valid   (row_valid),
    .row_k       (row_k),
    .row_index   (row_index),
    .row_j_lo    (row_j_lo),
    .row_j_hi    (row_j_hi),
    .row_take    (row_take),
    .col_valid   (col_valid),
    .col_r       (col_r),
    .col_f       (col_f),
    .col_base    (col_base),
    .col_take    (col_take),
    .idle        (columns_idle)
  );

  vsc_row_walker u_row_walker (
    .clk       (clk),
    .rst_n     (rst_n),
    .load_lo   (cs_load_lo),
    .load_hi   (cs_load_hi),
    .cs_c      (cs_c),
    .cs_s      (cs_s),
    .start     (rows_start),
    .yc        (set_active.yc),
    .zoff      (set_active.zoff),
    .ny        (set_active.ny),
    .nz        (set_active.nz),
    .row_valid (row_valid),
    .row_k     (row_k),
    .row_index (row_index),
    .row_j_lo  (row_j_lo),
    .row_j_hi  (row_j_hi),
    .row_take  (row_take),
    .finished  (rows_finished)
  );

  // walkers move to the next column together, in the cycle of the column's last
  // dispatch; a second half carries its own copy of r and f
  assign walker_free = ~request | (grant & last);
  assign col_take = (state == SCAN) && col_valid && (walker_free == 4'b1111);

  always_ff @(posedge clk) begin
    if (col_take) begin
      column_r <= col_r;
      column_f <= col_f;
      column_base <= col_base;
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_walker
    vsc_sector_walker u_walker (
      .clk          (clk),
      .rst_n        (rst_n),
      .db           (set_active.db),
      .own_valid    (sector_valid[t]),
      .own_first    (sector_first[t]),
      .own_last     (sector_last[t]),
      .own_b_first  (sector_b_first[t]),
      .own_b_word   (sector_b_word[t]),
      .prev_shared  ((t == 0) ? 1'b0 : sector_shared[(t + 2) % 3]),
      .next_shared  ((t == 3) ? 1'b0 : sector_shared[t % 3]),
      .next_first   (sector_first[(t + 1) % 4][2:0]),
      .next_last    (sector_last[(t + 1) % 4]),
      .next_b_first (sector_b_first[(t + 1) % 4]),
      .load         (col_take),
      .grant        (grant[t]),
      .request      (request[t]),
      .last         (last[t]),
      .split        (split[t]),
      .word         (word[t]),
      .segment      (segment[t]),
      .second       (second[t])
    );
  end

  vsc_dispatch_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .credit_ok      (avg_credit_ok),
    .update_request (update_request),
    .update_payload (update_payload),
    .update_grant   (update_grant),
    .request        (request),
    .split          (split),
    .word           (word),
    .segment        (segment),
    .second         (second),
    .grant          (grant),
    .column_base    (column_base),
    .column_r       (column_r),
    .column_f       (column_f),
    .second_pending (second_pending),
    .dispatch       (dispatch),
    .sd_valid       (sched_sd_valid),
    .sd_cmd         (sched_sd_cmd),
    .sd_tile        (sched_sd_tile),
    .sd_payload     (sched_sd_payload),
    .tkt_valid      (tkt_valid),
    .tkt_addr       (tkt_addr),
    .tkt_tile       (tkt_tile),
    .tkt_split      (tkt_split)
  );

endmodule
