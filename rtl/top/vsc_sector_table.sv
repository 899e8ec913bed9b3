module vsc_sector_table (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic [8:0]             nx,
  input  logic signed [17:0]     b0,
  input  logic [9:0]             db,
  output logic                   busy,
  output logic [3:0]             valid,
  output logic [3:0][8:0]        first,
  output logic [3:0][8:0]        last,
  output logic [3:0][15:0]       b_first,
  output logic [3:0][15:0]       b_word,
  output logic [2:0]             shared
);

  localparam logic signed [18:0] FAN_END = 19'sd60416;
  localparam logic signed [18:0] SECTOR_1 = 19'sd15360;
  localparam logic signed [18:0] SECTOR_2 = 19'sd30720;
  localparam logic signed [18:0] SECTOR_3 = 19'sd46080;

  logic [8:0]         voxel;
  logic signed [18:0] beam;
  logic               in_fan;
  logic [1:0]         sector;
  logic [3:0]         hit;
  logic [3:0]         word_open;

  // step voxel i along the column with b = B0 + i * DB
  assign in_fan = !beam[18] && (beam < FAN_END);

  always_comb begin
    if (beam < SECTOR_1) begin
      sector = 2'd0;
    end else if (beam < SECTOR_2) begin
      sector = 2'd1;
    end else if (beam < SECTOR_3) begin
      sector = 2'd2;
    end else begin
      sector = 2'd3;
    end
  end

  assign hit = (busy && in_fan) ? (4'b0001 << sector) : 4'b0000;

  always_ff @(posedge clk) begin
    if (start) begin
      voxel <= 9'd0;
      beam <= {b0[17], b0};
    end else if (busy) begin
      voxel <= voxel + 9'd1;
      beam <= beam + $signed({9'd0, db});
    end
  end

  // per sector: first and last voxel, b of the first voxel and of the next word start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 4'b0000;
      word_open <= 4'b0000;
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (start) begin
          valid[t] <= 1'b0;
          word_open[t] <= 1'b0;
        end else if (hit[t] && !valid[t]) begin
          valid[t] <= 1'b1;
          word_open[t] <= 1'b1;
        end else if (hit[t] && (voxel[2:0] == 3'd0)) begin
          word_open[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (hit[t]) begin
        last[t] <= voxel;
        if (!valid[t]) begin
          first[t] <= voxel;
          b_first[t] <= beam[15:0];
        end else if (word_open[t] && (voxel[2:0] == 3'd0)) begin
          b_word[t] <= beam[15:0];
        end
      end
    end
  end

  // the last word of sector t is the first of sector t + 1
  always_comb begin
    for (int t = 0; t < 3; t++) begin
      shared[t] = valid[t] && valid[t + 1] && (last[t][8:3] == first[t + 1][8:3]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= (nx != 9'd0);
    end else if (busy && (voxel == nx - 9'd1)) begin
      busy <= 1'b0;
    end
  end

endmodule
