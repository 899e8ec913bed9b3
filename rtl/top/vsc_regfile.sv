module vsc_regfile
  import vsc_pkg::settings_t;
(
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  input  logic        clk,
  input  logic        rst_n,
  output settings_t   set_pending,
  output logic        set_pending_ok,
  input  logic        fresh_used,
  output logic        lat_clear,
  input  logic [31:0] lat_min,
  input  logic [31:0] lat_max,
  input  logic        fan_done,
  input  logic        fan_bad,
  input  logic        sweep_done,
  input  logic        word_written,
  output logic        tilt_req,
  output logic        tilt_write,
  output logic        tilt_dir,
  output logic [7:0]  tilt_index,
  output logic [31:0] tilt_wdata,
  input  logic        tilt_done,
  input  logic [31:0] tilt_rdata
);

  typedef struct packed {
    logic [7:0]  fan_errors;
    logic [31:0] lat_min;
    logic [31:0] lat_max;
    logic [15:0] fan_count;
    logic [15:0] sweep_count;
    logic [31:0] word_count;
  } snapshot_t;

  typedef struct packed {
    logic        write;
    logic        dir;
    logic [7:0]  index;
    logic [31:0] data;
  } tilt_access_t;

  // register indices (byte offset / 4)
  localparam logic [4:0] R_CTRL = 5'd0;
  localparam logic [4:0] R_STATUS = 5'd1;
  localparam logic [4:0] R_IRQ_STATUS = 5'd2;
  localparam logic [4:0] R_IRQ_ENABLE = 5'd3;
  localparam logic [4:0] R_VOL_NX = 5'd4;
  localparam logic [4:0] R_VOL_NY = 5'd5;
  localparam logic [4:0] R_VOL_NZ = 5'd6;
  localparam logic [4:0] R_VOL_BASE = 5'd7;
  localparam logic [4:0] R_BEAM_B0 = 5'd8;
  localparam logic [4:0] R_BEAM_DB = 5'd9;
  localparam logic [4:0] R_COL_YC = 5'd10;
  localparam logic [4:0] R_COL_ZOFF = 5'd11;
  localparam logic [4:0] R_RANGE_SC = 5'd12;
  localparam logic [4:0] R_RANGE_RO = 5'd13;
  localparam logic [4:0] R_BLEND_W = 5'd14;
  localparam logic [4:0] R_TILT_CTRL = 5'd16;
  localparam logic [4:0] R_TILT_DATA = 5'd17;
  localparam logic [4:0] R_LAT_MIN = 5'd20;
  localparam logic [4:0] R_LAT_MAX = 5'd21;
  localparam logic [4:0] R_FAN_COUNT = 5'd22;
  localparam logic [4:0] R_SWEEP_COUNT = 5'd23;
  localparam logic [4:0] R_WORD_COUNT = 5'd24;

  logic         access;
  logic         access_write;
  logic [4:0]   access_index;
  logic         write_strobe;
  logic         read_strobe;
  logic [1:0]   settle;
  logic         settled;
  logic         core_ready;
  settings_t    staging;
  logic [8:0]   clamped_nx;
  logic [8:0]   clamped_ny_nz;
  logic [9:0]   clamped_db;
  logic [15:0]  clamped_zoff;
  logic [8:0]   clamped_blend_w;
  settings_t    commit_set;
  logic         commit_start;
  logic         commit_busy;
  logic         commit_take;
  settings_t    commit_held;
  logic         tilt_ctrl_write;
  logic         tilt_ctrl_dir;
  logic [7:0]   tilt_ctrl_index;
  logic [31:0]  tilt_data_write;
  logic [31:0]  tilt_data_read;
  logic         tilt_start;
  logic         tilt_busy;
  logic         tilt_ack;
  tilt_access_t tilt_request;
  tilt_access_t tilt_held;
  logic [31:0]  tilt_read_data;
  logic [1:0]   irq_status;
  logic [1:0]   irq_enable;
  logic [1:0]   irq_set;
  logic         snapshot_seen;
  logic         snapshot_taken;
  logic         snapshot_first;
  logic         snapshot_changes;
  snapshot_t    snapshot_in;
  // only the fields that raise interrupts are compared
  /* verilator lint_off UNUSEDSIGNAL */
  snapshot_t    snapshot_held;
  /* verilator lint_on UNUSEDSIGNAL */
  snapshot_t    snapshot;
  logic [7:0]   fan_errors;
  logic [15:0]  fan_count;
  logic [15:0]  sweep_count;
  logic [31:0]  word_count;

  vsc_ahb_slave u_ahb_slave (
    .hclk         (hclk),
    .hresetn      (ahb_hresetn),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hready       (ahb_hready),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp),
    .access       (access),
    .access_write (access_write),
    .access_index (access_index)
  );

  assign write_strobe = access & access_write;
  assign read_strobe = access & ~access_write;

  // a new request waits three hclk cycles after ahb_hresetn so that the acknowledge seen is current
  always_ff @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      settle <= 2'd0;
    end else if (!settled) begin
      settle <= settle + 2'd1;
    end
  end

  assign settled = (settle == 2'd3);

  vsc_sync u_core_reset_sync (
    .clk   (hclk),
    .rst_n (ahb_hresetn),
    .d     (rst_n),
    .q     (core_ready)
  );

  // written values clamped into range
  assign clamped_nx = (ahb_hwdata[8:0] == 9'd0) ? 9'd1 : (ahb_hwdata[8:0] > 9'd504) ? 9'd504 : ahb_hwdata[8:0];
  assign clamped_ny_nz = (ahb_hwdata[8:0] == 9'd0) ? 9'd1 : ahb_hwdata[8:0];
  assign clamped_db = (ahb_hwdata[9:0] == 10'd0) ? 10'd1 : (ahb_hwdata[9:0] > 10'd256) ? 10'd256 : ahb_hwdata[9:0];
  assign clamped_zoff = (ahb_hwdata[15:0] == 16'd0) ? 16'd1 : ahb_hwdata[15:0];
  assign clamped_blend_w = (ahb_hwdata[8:0] > 9'd256) ? 9'd256 : ahb_hwdata[8:0];

  // staging registers
  always_ff @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      staging.enable <= 1'b0;
      staging.fresh <= 1'b0;
      staging.nx <= 9'd368;
      staging.ny <= 9'd368;
      staging.nz <= 9'd368;
      staging.vol_base <= 24'd0;
      staging.b0 <= 18'd0;
      staging.db <= 10'd164;
      staging.yc <= 16'd11776;
      staging.zoff <= 16'd6400;
      staging.sc <= 16'd1729;
      staging.ro <= 18'd25600;
      staging.blend_w <= 9'd128;
    end else if (write_strobe) begin
      case (access_index)
        R_CTRL: begin
          staging.enable <= ahb_hwdata[0];
          staging.fresh <= ahb_hwdata[2];
        end
        R_VOL_NX: staging.nx <= clamped_nx;
        R_VOL_NY: staging.ny <= clamped_ny_nz;
        R_VOL_NZ: staging.nz <= clamped_ny_nz;
        R_VOL_BASE: staging.vol_base <= ahb_hwdata[23:0];
        R_BEAM_B0: staging.b0 <= ahb_hwdata[17:0];
        R_BEAM_DB: staging.db <= clamped_db;
        R_COL_YC: staging.yc <= ahb_hwdata[15:0];
        R_COL_ZOFF: staging.zoff <= clamped_zoff;
        R_RANGE_SC: staging.sc <= ahb_hwdata[15:0];
        R_RANGE_RO: staging.ro <= ahb_hwdata[17:0];
        R_BLEND_W: staging.blend_w <= clamped_blend_w;
        default: ;
      endcase
    end
  end

  // commit
  assign commit_start = write_strobe & (access_index == R_CTRL) & ahb_hwdata[1];

  always_comb begin
    commit_set = staging;
    commit_set.enable = ahb_hwdata[0];
    commit_set.fresh = ahb_hwdata[2];
  end

  vsc_commit_crossing #(
    .WIDTH ($bits(settings_t))
  ) u_commit_crossing (
    .hclk      (hclk),
    .hresetn   (ahb_hresetn),
    .settled   (settled),
    .start     (commit_start),
    .data_in   (commit_set),
    .busy      (commit_busy),
    /* verilator lint_off PINCONNECTEMPTY */
    // COMMIT_BUSY alone tells that the set was taken
    .done      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .clk       (clk),
    .rst_n     (rst_n),
    .take      (commit_take),
    .finish    (commit_take),
    .data_held (commit_held)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_pending <= '0;
      set_pending_ok <= 1'b0;
      lat_clear <= 1'b0;
    end else begin
      if (commit_take) begin
        set_pending <= commit_held;
        set_pending_ok <= 1'b1;
      end else if (fresh_used) begin
        set_pending.fresh <= 1'b0;
      end
      lat_clear <= commit_take;
    end
  end

  // tilt access
  assign tilt_start = write_strobe & (access_index == R_TILT_CTRL) & ~tilt_busy;

  always_ff @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      tilt_ctrl_write <= 1'b0;
      tilt_ctrl_dir <= 1'b0;
      tilt_ctrl_index <= 8'd0;
      tilt_data_write <= 32'd0;
      tilt_data_read <= 32'd0;
    end else begin
      if (tilt_start) begin
        tilt_ctrl_write <= ahb_hwdata[9];
        tilt_ctrl_dir <= ahb_hwdata[8];
        tilt_ctrl_index <= ahb_hwdata[7:0];
      end
      if (write_strobe && access_index == R_TILT_DATA) begin
        tilt_data_write <= ahb_hwdata;
      end
      if (tilt_ack && !tilt_ctrl_write) begin
        tilt_data_read <= tilt_read_data;
      end
    end
  end

  assign tilt_request.write = ahb_hwdata[9];
  assign tilt_request.dir = ahb_hwdata[8];
  assign tilt_request.index = ahb_hwdata[7:0];
  assign tilt_request.data = tilt_data_write;

  vsc_commit_crossing #(
    .WIDTH ($bits(tilt_access_t))
  ) u_tilt_crossing (
    .hclk      (hclk),
    .hresetn   (ahb_hresetn),
    .settled   (settled),
    .start     (tilt_start),
    .data_in   (tilt_request),
    .busy      (tilt_busy),
    .done      (tilt_ack),
    .clk       (clk),
    .rst_n     (rst_n),
    .take      (tilt_req),
    .finish    (tilt_done),
    .data_held (tilt_held)
  );

  assign tilt_write = tilt_held.write;
  assign tilt_dir = tilt_held.dir;
  assign tilt_index = tilt_held.index;
  assign tilt_wdata = tilt_held.data;

  // read data is taken by hclk on the acknowledge, and holds until the next access finishes
  always_ff @(posedge clk) begin
    if (tilt_done && !tilt_held.write) begin
      tilt_read_data <= tilt_rdata;
    end
  end

  // status counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fan_errors <= 8'd0;
      fan_count <= 16'd0;
      sweep_count <= 16'd0;
      word_count <= 32'd0;
    end else begin
      if (fan_bad && fan_errors != 8'd255) begin
        fan_errors <= fan_errors + 8'd1;
      end
      if (fan_done) begin
        fan_count <= fan_count + 16'd1;
      end
      if (sweep_done) begin
        sweep_count <= sweep_count + 16'd1;
      end
      if (word_written) begin
        word_count <= word_count + 32'd1;
      end
    end
  end

  // snapshot
  assign snapshot_in.fan_errors = fan_errors;
  assign snapshot_in.lat_min = lat_min;
  assign snapshot_in.lat_max = lat_max;
  assign snapshot_in.fan_count = fan_count;
  assign snapshot_in.sweep_count = sweep_count;
  assign snapshot_in.word_count = word_count;

  vsc_snapshot_crossing #(
    .WIDTH ($bits(snapshot_t))
  ) u_snapshot_crossing (
    .clk       (clk),
    .rst_n     (rst_n),
    .data_in   (snapshot_in),
    .hclk      (hclk),
    .hresetn   (ahb_hresetn),
    .taken     (snapshot_taken),
    .first     (snapshot_first),
    .data_held (snapshot_held),
    .snapshot  (snapshot)
  );

  // interrupt, the first snapshot after either reset is only recorded
  assign snapshot_changes = snapshot_taken & snapshot_seen & ~snapshot_first;
  assign irq_set[0] = snapshot_changes & (snapshot_held.sweep_count != snapshot.sweep_count);
  assign irq_set[1] = snapshot_changes & (snapshot_held.fan_errors != snapshot.fan_errors);

  always_ff @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      snapshot_seen <= 1'b0;
      irq_status <= 2'b00;
      irq_enable <= 2'b00;
    end else begin
      if (snapshot_taken) begin
        snapshot_seen <= 1'b1;
      end
      if (write_strobe && access_index == R_IRQ_STATUS) begin
        irq_status <= (irq_status & ~ahb_hwdata[1:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      if (write_strobe && access_index == R_IRQ_ENABLE) begin
        irq_enable <= ahb_hwdata[1:0];
      end
    end
  end

  assign ahb_irq = |(irq_status & irq_enable);

  // read data
  always_comb begin
    ahb_hrdata = 32'd0;
    if (read_strobe) begin
      case (access_index)
        R_CTRL: ahb_hrdata = {29'd0, staging.fresh, 1'b0, staging.enable};
        R_STATUS: ahb_hrdata = {16'd0, snapshot.fan_errors, 4'd0, (snapshot.fan_errors != 8'd0),
                                ~core_ready, tilt_busy, commit_busy};
        R_IRQ_STATUS: ahb_hrdata = {30'd0, irq_status};
        R_IRQ_ENABLE: ahb_hrdata = {30'd0, irq_enable};
        R_VOL_NX: ahb_hrdata = {23'd0, staging.nx};
        R_VOL_NY: ahb_hrdata = {23'd0, staging.ny};
        R_VOL_NZ: ahb_hrdata = {23'd0, staging.nz};
        R_VOL_BASE: ahb_hrdata = {8'd0, staging.vol_base};
        R_BEAM_B0: ahb_hrdata = {14'd0, staging.b0};
        R_BEAM_DB: ahb_hrdata = {22'd0, staging.db};
        R_COL_YC: ahb_hrdata = {16'd0, staging.yc};
        R_COL_ZOFF: ahb_hrdata = {16'd0, staging.zoff};
        R_RANGE_SC: ahb_hrdata = {16'd0, staging.sc};
        R_RANGE_RO: ahb_hrdata = {14'd0, staging.ro};
        R_BLEND_W: ahb_hrdata = {23'd0, staging.blend_w};
        R_TILT_CTRL: ahb_hrdata = {22'd0, tilt_ctrl_write, tilt_ctrl_dir, tilt_ctrl_index};
        R_TILT_DATA: ahb_hrdata = tilt_data_read;
        R_LAT_MIN: ahb_hrdata = snapshot.lat_min;
        R_LAT_MAX: ahb_hrdata = snapshot.lat_max;
        R_FAN_COUNT: ahb_hrdata = {16'd0, snapshot.fan_count};
        R_SWEEP_COUNT: ahb_hrdata = {16'd0, snapshot.sweep_count};
        R_WORD_COUNT: ahb_hrdata = snapshot.word_count;
        default: ;
      endcase
    end
  end

endmodule
