package vsc_pkg;

  // sizing
  localparam int LANES = 2;
  localparam int T_SEG = ((8 + LANES - 1) / LANES > 4) ? (8 + LANES - 1) / LANES : 4;

  // round trip
  localparam int LT = 22;
  localparam int ROUND_TRIP = 9 + LT;

  // sd_cmd values
  localparam logic SD_SEGMENT = 1'b0;
  localparam logic SD_FRAME_UPDATE = 1'b1;

  // committed settings, one set per sweep
  typedef struct packed {
    logic        enable;
    logic        fresh;
    logic [8:0]  nx;
    logic [8:0]  ny;
    logic [8:0]  nz;
    logic [23:0] vol_base;
    logic [17:0] b0;
    logic [9:0]  db;
    logic [15:0] yc;
    logic [15:0] zoff;
    logic [15:0] sc;
    logic [17:0] ro;
    logic [8:0]  blend_w;
  } settings_t;

endpackage
