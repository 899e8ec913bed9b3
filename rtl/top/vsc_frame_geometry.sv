module vsc_frame_geometry (
  input  logic               clk,
  input  logic               rst_n,

  input  logic signed [15:0] motor_angle,
  input  logic               motor_dir,
  input  logic               motor_valid,
  input  logic               beam_valid,
  input  logic               beam_first,
  output logic               beam_ready,
  output logic               sweep_done,

  input  logic               fan_start,
  input  logic               fan_end,
  output logic [1:0]         fill_slot,
  output logic               fan_done,

  input  logic               tilt_req,
  input  logic               tilt_write,
  input  logic               tilt_dir,
  input  logic [7:0]         tilt_index,
  input  logic [31:0]        tilt_wdata,
  output logic               tilt_done,
  output logic [31:0]        tilt_rdata,

  output logic               gap_ready,
  output logic [1:0]         gap_slot_a,
  output logic [1:0]         gap_slot_b,
  output logic signed [15:0] gap_angle_a,
  output logic signed [15:0] gap_angle_b,
  output logic               gap_sweep_start,
  output logic               gap_dir,
  input  logic               gap_take,
  input  logic               gap_retire
);

  logic signed [15:0]      kept_angle;
  logic                    kept_dir;
  logic signed [15:0]      sample_angle;
  logic                    sample_dir;

  logic                    present;
  logic                    held;
  logic signed [15:0]      fan_motor;
  logic                    fan_dir;
  logic [7:0]              fan_index;
  logic                    fan_new_sweep;
  logic signed [15:0]      fan_angle;
  logic                    new_sweep;
  logic [7:0]              next_index;
  logic                    last_valid;
  logic                    last_dir;
  logic [7:0]              last_index;

  logic                    table_fwd_enable;
  logic                    table_rev_enable;
  logic                    table_write;
  logic [7:0]              table_addr;
  logic [31:0]             table_wdata;
  logic [31:0]             table_fwd_rdata;
  logic [31:0]             table_rev_rdata;
  logic [31:0]             fwd_rdata;
  logic [31:0]             rev_rdata;
  logic                    access_pending;
  logic                    access_issue;
  logic [1:0]              access_stage;
  logic                    access_dir;
  logic [2:0]              lookup_stage;
  logic [15:0]             tilt;

  logic [2:0]              full;
  logic [2:0]              orphan;
  logic [2:0]              sweep_start;
  logic [2:0]              slot_dir;
  logic [1:0]              complete_stage;
  logic [1:0][1:0]         complete_slot;
  logic [1:0]              complete_new_sweep;
  logic                    complete;
  logic [1:0]              done_slot;
  logic                    done_new_sweep;
  logic                    sweep_end;
  logic signed [15:0]      slot_angle [3];
  logic                    newest_valid;
  logic [1:0]              newest;
  logic                    pending_valid;
  logic [1:0]              pending_a;
  logic [1:0]              pending_b;
  logic                    active_valid;
  logic [1:0]              active_a;
  logic [1:0]              active_b;
  logic                    newest_read;
  logic [2:0]              release_slot;
  logic [2:0]              orphan_slot;
  logic [2:0]              available;
  logic                    allocate;
  logic                    found;
  logic [1:0]              pick;

  // motor sample kept from the last motor_valid
  assign sample_angle = motor_valid ? motor_angle : kept_angle;
  assign sample_dir = motor_valid ? motor_dir : kept_dir;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_angle <= 16'sd0;
      kept_dir <= 1'b0;
    end else if (motor_valid) begin
      kept_angle <= motor_angle;
      kept_dir <= motor_dir;
    end
  end

  // a fan takes its angle and direction when first presented, accepted or not; a fan
  // that starts without beam_first takes them when its first word is accepted
  assign present = (beam_valid && beam_first && !held) || (fan_start && !beam_first);
  assign new_sweep = !last_valid || (sample_dir != last_dir);
  assign next_index = new_sweep ? 8'd0 : (last_index == 8'd255) ? 8'd255 : last_index + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      last_valid <= 1'b0;
      last_dir <= 1'b0;
      last_index <= 8'd0;
      fan_done <= 1'b0;
    end else begin
      if (fan_start) begin
        held <= 1'b0;
      end else if (present) begin
        held <= 1'b1;
      end
      if (fan_end) begin
        last_valid <= 1'b1;
        last_dir <= fan_dir;
        last_index <= fan_index;
      end
      fan_done <= complete;
    end
  end

  // a fan completes two cycles after the beam-write station held its last word, so
  // that every tile has written it before a segment can read it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_stage <= 2'd0;
    end else begin
      complete_stage <= {complete_stage[0], fan_end};
    end
  end

  always_ff @(posedge clk) begin
    complete_slot <= {complete_slot[0], fill_slot};
    complete_new_sweep <= {complete_new_sweep[0], fan_new_sweep};
  end

  assign complete = complete_stage[1];
  assign done_slot = complete_slot[1];
  assign done_new_sweep = complete_new_sweep[1];

  always_ff @(posedge clk) begin
    if (present) begin
      fan_motor <= sample_angle;
      fan_dir <= sample_dir;
      fan_index <= next_index;
      fan_new_sweep <= new_sweep;
    end
    if (lookup_stage[2]) begin
      fan_angle <= fan_motor + $signed(tilt);
    end
  end

  // tilt tables: the lookup of a presented fan goes first, a register access waits
  assign access_issue = (access_pending || tilt_req) && !present;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_fwd_enable <= 1'b0;
      table_rev_enable <= 1'b0;
      table_write <= 1'b0;
      access_pending <= 1'b0;
      access_stage <= 2'd0;
      lookup_stage <= 3'd0;
      tilt_done <= 1'b0;
    end else begin
      table_fwd_enable <= present ? !sample_dir : access_issue && !tilt_dir;
      table_rev_enable <= present ? sample_dir : access_issue && tilt_dir;
      table_write <= !present && access_issue && tilt_write;
      access_pending <= (access_pending || tilt_req) && present;
      access_stage <= {access_stage[0], access_issue};
      lookup_stage <= {lookup_stage[1:0], present};
      tilt_done <= access_stage[1];
    end
  end

  always_ff @(posedge clk) begin
    if (present) begin
      table_addr <= next_index;
    end else if (access_issue) begin
      table_addr <= tilt_index;
      table_wdata <= tilt_wdata;
    end
    if (access_issue) begin
      access_dir <= tilt_dir;
    end
    fwd_rdata <= table_fwd_rdata;
    rev_rdata <= table_rev_rdata;
  end

  vsc_sram_256x32 u_tilt_fwd (
    .clk   (clk),
    .enable(table_fwd_enable),
    .write (table_write),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_fwd_rdata)
  );

  vsc_sram_256x32 u_tilt_rev (
    .clk   (clk),
    .enable(table_rev_enable),
    .write (table_write),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rev_rdata)
  );

  assign tilt = fan_dir ? rev_rdata[15:0] : fwd_rdata[15:0];
  assign tilt_rdata = access_dir ? rev_rdata : fwd_rdata;

  // slots: free, filling (fill_slot while beam_ready) or full from the fan's last word
  assign newest_read = (pending_valid && (pending_b == newest))
                    || (active_valid && !gap_retire && (active_b == newest));

  always_comb begin
    release_slot = 3'b000;
    orphan_slot = 3'b000;
    if (gap_retire) begin
      release_slot[active_a] = 1'b1;
      if (orphan[active_b]) begin
        release_slot[active_b] = 1'b1;
      end
    end
    // the last fan of the old sweep goes once no gap reads it
    if (complete && done_new_sweep && newest_valid) begin
      if (newest_read) begin
        orphan_slot[newest] = 1'b1;
      end else begin
        release_slot[newest] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      available[s] = (!full[s] || release_slot[s]) && !(beam_ready && (fill_slot == 2'(s)));
    end
    found = 1'b0;
    pick = 2'd0;
    for (int s = 2; s >= 0; s--) begin
      if (available[s]) begin
        found = 1'b1;
        pick = 2'(s);
      end
    end
  end

  assign allocate = !beam_ready || fan_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_ready <= 1'b0;
      fill_slot <= 2'd0;
      full <= 3'b000;
      orphan <= 3'b000;
      newest_valid <= 1'b0;
      newest <= 2'd0;
      pending_valid <= 1'b0;
      pending_a <= 2'd0;
      pending_b <= 2'd0;
      active_valid <= 1'b0;
      active_a <= 2'd0;
      active_b <= 2'd0;
    end else begin
      if (allocate) begin
        beam_ready <= found;
        fill_slot <= pick;
      end
      for (int s = 0; s < 3; s++) begin
        if (fan_end && (fill_slot == 2'(s))) begin
          full[s] <= 1'b1;
        end else if (release_slot[s]) begin
          full[s] <= 1'b0;
        end
        if (release_slot[s]) begin
          orphan[s] <= 1'b0;
        end else if (orphan_slot[s]) begin
          orphan[s] <= 1'b1;
        end
      end
      if (complete) begin
        newest_valid <= 1'b1;
        newest <= done_slot;
      end

      // gap between the two newest fans of one sweep
      if (complete && !done_new_sweep && newest_valid) begin
        pending_valid <= 1'b1;
        pending_a <= newest;
        pending_b <= done_slot;
      end else if (gap_take) begin
        pending_valid <= 1'b0;
      end
      if (gap_take) begin
        active_valid <= 1'b1;
        active_a <= pending_a;
        active_b <= pending_b;
      end else if (gap_retire) begin
        active_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fan_end) begin
      slot_angle[fill_slot] <= fan_angle;
      sweep_start[fill_slot] <= fan_new_sweep;
      slot_dir[fill_slot] <= fan_dir;
    end
  end

  assign gap_ready = pending_valid;
  assign gap_slot_a = pending_a;
  assign gap_slot_b = pending_b;
  assign gap_angle_a = slot_angle[pending_a];
  assign gap_angle_b = slot_angle[pending_b];
  assign gap_sweep_start = sweep_start[pending_a];
  assign gap_dir = slot_dir[pending_a];

  // a sweep ends when its last fan is freed for the next sweep
  assign sweep_end = (complete && done_new_sweep && newest_valid && !newest_read)
                  || (gap_retire && orphan[active_b]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= sweep_end;
    end
  end

  // three slots hold at most one ready gap and one gap in progress; a gap may be
  // taken in the cycle in which the previous one retires
  always_ff @(posedge clk) begin
    if (rst_n && complete && !done_new_sweep && newest_valid) begin
      assert (!pending_valid || gap_take);
    end
    if (rst_n && gap_take) begin
      assert (pending_valid && (!active_valid || gap_retire));
    end
    if (rst_n && gap_retire) begin
      assert (active_valid);
    end
  end

endmodule
