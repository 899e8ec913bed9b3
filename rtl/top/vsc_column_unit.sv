module vsc_column_unit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               setup_start,
  input  logic signed [15:0] th_lo,
  input  logic signed [15:0] th_hi,
  input  logic [15:0]        gap_size,
  output logic               setup_done,
  output logic               cs_load_lo,
  output logic               cs_load_hi,
  output logic signed [17:0] cs_c,
  output logic signed [17:0] cs_s,

  input  logic signed [15:0] th_a,
  input  logic               rising,
  input  logic [15:0]        yc,
  input  logic [15:0]        zoff,
  input  logic [15:0]        sc,
  input  logic signed [17:0] ro,
  input  logic [23:0]        vol_base,
  input  logic [5:0]         words,

  input  logic               row_valid,
  input  logic [8:0]         row_k,
  input  logic [17:0]        row_index,
  input  logic [8:0]         row_j_lo,
  input  logic [8:0]         row_j_hi,
  output logic               row_take,

  output logic               col_valid,
  output logic [15:0]        col_r,
  output logic [7:0]         col_f,
  output logic [23:0]        col_base,
  input  logic               col_take,
  output logic               idle
);

  typedef enum logic [1:0] {
    SETUP_NONE,
    SETUP_LO,
    SETUP_HI
  } setup_t;

  typedef enum logic [1:0] {
    PRODUCT_IDLE,
    PRODUCT_RUN,
    PRODUCT_SUM,
    PRODUCT_DONE
  } product_t;

  localparam logic signed [23:0] ROTATION_X = 24'sd19898;
  localparam logic signed [25:0] RANGE_END = 26'sd65280;

  setup_t             setup_state;
  logic               cordic_start;
  logic               cordic_vectoring;
  logic signed [23:0] cordic_x_in;
  logic signed [23:0] cordic_y_in;
  logic signed [17:0] cordic_z_in;
  logic               cordic_busy;
  logic               cordic_done;
  logic signed [23:0] cordic_x;
  logic signed [17:0] cordic_y;
  logic signed [17:0] cordic_z;
  logic               reciprocal_busy;
  logic [24:0]        inverse;

  logic               feed_active;
  logic [8:0]         feed_j;
  logic [8:0]         feed_end;
  logic [17:0]        feed_index;
  logic               column_start;
  logic signed [17:0] feed_zv;
  logic signed [17:0] feed_yv;

  logic               angle_full;
  logic [17:0]        angle_index;
  logic               product_take;
  logic signed [18:0] frame_delta;

  product_t           product_state;
  logic [4:0]         product_count;
  logic [17:0]        delta_bits;
  logic [17:0]        rho_bits;
  logic [17:0]        index_bits;
  logic [23:0]        fraction_acc;
  logic               fraction_sat;
  logic [25:0]        fraction_next;
  logic [15:0]        range_high;
  logic [16:0]        range_sum;
  logic [5:0]         address_high;
  logic [6:0]         address_sum;
  logic [23:0]        address;
  logic signed [25:0] range_full;
  logic signed [25:0] range_value;
  logic               range_ok;
  logic               finish;

  vsc_cordic u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (cordic_start),
    .vectoring (cordic_vectoring),
    .x_in      (cordic_x_in),
    .y_in      (cordic_y_in),
    .z_in      (cordic_z_in),
    .busy      (cordic_busy),
    .done      (cordic_done),
    .x_out     (cordic_x),
    .y_out     (cordic_y),
    .z_out     (cordic_z)
  );

  vsc_reciprocal u_reciprocal (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (setup_start),
    .divisor  (gap_size),
    .busy     (reciprocal_busy),
    .quotient (inverse)
  );

  // gap setup: one rotation for each boundary, with the reciprocal alongside
  assign cs_load_lo = (setup_state == SETUP_LO) && cordic_done;
  assign cs_load_hi = (setup_state == SETUP_HI) && cordic_done;
  assign cs_c = cordic_x[17:0];
  assign cs_s = cordic_y;
  assign setup_done = cs_load_hi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_state <= SETUP_NONE;
    end else if (setup_start) begin
      setup_state <= SETUP_LO;
    end else if (cs_load_lo) begin
      setup_state <= SETUP_HI;
    end else if (cs_load_hi) begin
      setup_state <= SETUP_NONE;
    end
  end

  // column feed: member columns of the current row in increasing j
  assign row_take = !feed_active && (setup_state == SETUP_NONE);
  assign column_start = feed_active && !cordic_busy && !cordic_done && !angle_full
                     && (setup_state == SETUP_NONE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_active <= 1'b0;
    end else if (row_take && row_valid) begin
      feed_active <= 1'b1;
    end else if (column_start && (feed_j + 9'd1 == feed_end)) begin
      feed_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_take && row_valid) begin
      feed_j <= row_j_lo;
      feed_end <= row_j_hi;
      feed_index <= row_index + 18'(row_j_lo);
      feed_zv <= $signed({3'd0, row_k, 6'd0}) + $signed({2'd0, zoff});
      feed_yv <= $signed({3'd0, row_j_lo, 6'd0}) - $signed({2'd0, yc});
    end else if (column_start) begin
      feed_j <= feed_j + 9'd1;
      feed_index <= feed_index + 18'd1;
      feed_yv <= feed_yv + 18'sd64;
    end
  end

  // angle stage: vectoring on (zv, yv) gives theta_col and rho
  always_comb begin
    cordic_start = setup_start || cs_load_lo || column_start;
    cordic_vectoring = column_start;
    if (column_start) begin
      cordic_x_in = 24'(feed_zv);
      cordic_y_in = 24'(feed_yv);
      cordic_z_in = 18'sd0;
    end else begin
      cordic_x_in = ROTATION_X;
      cordic_y_in = 24'sd0;
      cordic_z_in = 18'(setup_start ? th_lo : th_hi);
    end
  end

  assign product_take = angle_full && (product_state == PRODUCT_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_full <= 1'b0;
    end else if (cordic_done && (setup_state == SETUP_NONE)) begin
      angle_full <= 1'b1;
    end else if (product_take) begin
      angle_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (column_start) begin
      angle_index <= feed_index;
    end
  end

  // product stage: three shift-and-add products, one bit of each a cycle; f goes from
  // the top bit down so that it can saturate, rho * SC and the column index * W from
  // the bottom bit up, with the low product bits shifted into the factor's register
  assign frame_delta = rising ? (19'(cordic_z) - 19'(th_a)) : (19'(th_a) - 19'(cordic_z));
  assign fraction_next = {1'b0, fraction_acc, 1'b0} + (delta_bits[17] ? {1'b0, inverse} : 26'd0);
  assign range_sum = {1'b0, range_high} + (rho_bits[0] ? {1'b0, sc} : 17'd0);
  assign address_sum = {1'b0, address_high} + (index_bits[0] ? {1'b0, words} : 7'd0);

  always_ff @(posedge clk) begin
    if (product_take) begin
      // a negative frame distance clamps f to 0
      delta_bits <= frame_delta[18] ? 18'd0 : frame_delta[17:0];
      rho_bits <= cordic_x[17:0];
      index_bits <= angle_index;
      fraction_acc <= 24'd0;
      fraction_sat <= 1'b0;
      range_high <= 16'd0;
      address_high <= 6'd0;
    end else if (product_state == PRODUCT_RUN) begin
      delta_bits <= {delta_bits[16:0], 1'b0};
      if (!fraction_sat) begin
        fraction_acc <= fraction_next[23:0];
        fraction_sat <= (fraction_next[25:24] != 2'd0);
      end
      range_high <= range_sum[16:1];
      rho_bits <= {range_sum[0], rho_bits[17:1]};
      address_high <= address_sum[6:1];
      index_bits <= {address_sum[0], index_bits[17:1]};
    end else if (product_state == PRODUCT_SUM) begin
      // final step: the range offset and the volume base
      range_value <= range_full;
      address <= {address_high, index_bits} + vol_base;
    end
  end

  assign range_full = $signed({2'd0, range_high, rho_bits[17:10]}) - 26'(ro);
  assign range_ok = !range_value[25] && (range_value < RANGE_END);

  assign finish = (product_state == PRODUCT_DONE) && (!col_valid || col_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_state <= PRODUCT_IDLE;
      product_count <= 5'd0;
    end else begin
      case (product_state)
        PRODUCT_IDLE: begin
          if (product_take) begin
            product_state <= PRODUCT_RUN;
            product_count <= 5'd0;
          end
        end
        PRODUCT_RUN: begin
          product_count <= product_count + 5'd1;
          if (product_count == 5'd17) begin
            product_state <= PRODUCT_SUM;
          end
        end
        PRODUCT_SUM: begin
          product_state <= PRODUCT_DONE;
        end
        default: begin
          if (finish) begin
            product_state <= PRODUCT_IDLE;
          end
        end
      endcase
    end
  end

  // columns outside the range window get no segments
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_valid <= 1'b0;
    end else if (finish) begin
      col_valid <= range_ok;
    end else if (col_take) begin
      col_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      col_r <= range_value[15:0];
      col_f <= fraction_sat ? 8'd255 : fraction_acc[23:16];
      col_base <= address;
    end
  end

  assign idle = !feed_active && !cordic_busy && !angle_full && (product_state == PRODUCT_IDLE)
             && !col_valid && (setup_state == SETUP_NONE);

  // rho stays below 2^18 for every register setting, and the 25 division steps end
  // within the two rotations
  always_ff @(posedge clk) begin
    if (rst_n && product_take) begin
      assert (cordic_x[23:18] == 6'd0);
    end
    if (rst_n && setup_done) begin
      assert (!reciprocal_busy);
    end
  end

endmodule
