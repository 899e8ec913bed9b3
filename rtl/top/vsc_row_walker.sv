module vsc_row_walker (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load_lo,
  input  logic               load_hi,
  input  logic signed [17:0] cs_c,
  input  logic signed [17:0] cs_s,
  input  logic               start,
  input  logic [15:0]        yc,
  input  logic [15:0]        zoff,
  input  logic [8:0]         ny,
  input  logic [8:0]         nz,
  output logic               row_valid,
  output logic [8:0]         row_k,
  output logic [17:0]        row_index,
  output logic [8:0]         row_j_lo,
  output logic [8:0]         row_j_hi,
  input  logic               row_take,
  output logic               finished
);

  typedef enum logic [2:0] {
    IDLE,
    INIT,
    DIVIDE,
    ENTER,
    ROWS
  } phase_t;

  phase_t             phase;
  logic [3:0]         count;
  logic [8:0]         k;
  logic [17:0]        index;
  logic               walked;
  logic               advance;
  logic               out_valid;
  logic               out_empty;
  logic               row_empty;

  // boundary 0 is th_lo, boundary 1 is th_hi
  logic signed [17:0] c [2];
  logic signed [17:0] s [2];
  logic signed [5:0]  q [2];
  logic signed [18:0] rem [2];
  logic signed [15:0] j_at [2];
  logic signed [39:0] c_at [2];
  logic signed [39:0] operand_a [2];
  logic signed [39:0] operand_b [2];
  logic signed [39:0] operand_c [2];
  logic               carry [2];
  logic signed [39:0] c_sum [2];
  logic [24:0]        partial [2];
  logic [24:0]        reduced [2];
  logic               fits [2];
  logic signed [15:0] j_edge [2];
  logic [8:0]         j_clip [2];
  logic               below [2];

  always_ff @(posedge clk) begin
    if (load_lo) begin
      c[0] <= cs_c;
      s[0] <= cs_s;
    end
    if (load_hi) begin
      c[1] <= cs_c;
      s[1] <= cs_s;
    end
  end

  // The boundary of row k is the first j, unclipped, with c(j, k) >= 0. The walk keeps
  // a candidate j_at that is the boundary or one below it, with c_at = c(j_at, k).
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      below[b] = c_at[b][39];
      operand_a[b] = c_at[b];
      operand_b[b] = below[b] ? (40'(c[b]) <<< 6) : 40'sd0;
      operand_c[b] = ~(40'(rem[b]) <<< 6);
      carry[b] = 1'b1;
      if (phase == INIT) begin
        // N = (2^20 + YC) * C + ZOFF * S, one bit of each factor a cycle
        operand_a[b] = c_at[b] <<< 1;
        operand_b[b] = yc[count] ? 40'(c[b]) : 40'sd0;
        operand_c[b] = zoff[count] ? 40'(s[b]) : 40'sd0;
        carry[b] = 1'b0;
      end else if (phase == ENTER) begin
        // candidate of row 0 at floor(N / 64C) - 2^14 with c = -(N mod 64C)
        operand_a[b] = 40'sd0;
        operand_b[b] = ~{15'd0, c_at[b][39:15]};
        operand_c[b] = 40'sd0;
      end
      c_sum[b] = operand_a[b] + operand_b[b] + operand_c[b] + 40'(carry[b]);

      // long division of N by 64C, quotient bits shifted into the low end of c_at
      partial[b] = {c_at[b][38:15], c_at[b][14]};
      reduced[b] = partial[b] - 25'(c[b] <<< 6);
      fits[b] = !reduced[b][24];

      j_edge[b] = j_at[b] + 16'(below[b]);
      if (j_edge[b][15]) begin
        j_clip[b] = 9'd0;
      end else if (j_edge[b] > $signed({7'd0, ny})) begin
        j_clip[b] = ny;
      end else begin
        j_clip[b] = j_edge[b][8:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (start) begin
        c_at[b] <= 40'(c[b]) <<< 4;
        q[b] <= 6'sd0;
        rem[b] <= 19'(s[b]);
      end else if (phase == INIT) begin
        c_at[b] <= c_sum[b];
        // floor(S / C) and S mod C by single steps, bounded by the init count
        if (rem[b][18]) begin
          rem[b] <= rem[b] + 19'(c[b]);
          q[b] <= q[b] - 6'sd1;
        end else if (rem[b] >= 19'(c[b])) begin
          rem[b] <= rem[b] - 19'(c[b]);
          q[b] <= q[b] + 6'sd1;
        end
      end else if (phase == DIVIDE) begin
        c_at[b] <= {fits[b] ? reduced[b] : partial[b], c_at[b][13:0], fits[b]};
      end else if (phase == ENTER) begin
        c_at[b] <= c_sum[b];
        j_at[b] <= $signed({1'b0, c_at[b][14:0]}) - 16'sd16384;
      end else if (advance) begin
        // next row: j moves by floor(S / C) or one more, c by -64 * (S mod C)
        c_at[b] <= c_sum[b];
        j_at[b] <= j_at[b] + 16'(q[b]) + 16'(below[b]);
      end
    end
  end

  // the clipped interval is empty when the boundaries cross or both lie past one end
  assign row_empty = (j_edge[0] >= j_edge[1]) || (j_edge[1] <= 16'sd0)
                  || (j_edge[0] >= $signed({7'd0, ny}));

  // one row a cycle into the output register; empty rows are dropped there
  assign advance = (phase == ROWS) && (!out_valid || out_empty || row_take);
  assign row_valid = out_valid && !out_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (start) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= 1'b1;
    end else if (row_take || out_empty) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      row_k <= k;
      row_index <= index;
      row_j_lo <= j_clip[0];
      row_j_hi <= j_clip[1];
      out_empty <= row_empty;
    end
  end

  assign finished = walked && !row_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      count <= 4'd0;
      k <= 9'd0;
      index <= 18'd0;
      walked <= 1'b0;
    end else if (start) begin
      phase <= INIT;
      count <= 4'd15;
      k <= 9'd0;
      index <= 18'd0;
      walked <= 1'b0;
    end else if (phase == INIT) begin
      count <= count - 4'd1;
      if (count == 4'd0) begin
        phase <= DIVIDE;
        count <= 4'd14;
      end
    end else if (phase == DIVIDE) begin
      count <= count - 4'd1;
      if (count == 4'd0) begin
        phase <= ENTER;
      end
    end else if (phase == ENTER) begin
      phase <= ROWS;
    end else if (advance) begin
      if (k == nz - 9'd1) begin
        phase <= IDLE;
        walked <= 1'b1;
      end else begin
        k <= k + 9'd1;
        index <= index + 18'(ny);
      end
    end
  end

endmodule
