module vsc_latency_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        measure,
  input  logic [1:0]  tile,
  input  logic [8:0]  elapsed,
  output logic [31:0] lat_min,
  output logic [31:0] lat_max
);

  logic       sample_valid;
  logic [1:0] sample_tile;
  logic [7:0] sample;

  // saturated sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_tile <= 2'd0;
      sample <= 8'd0;
    end else begin
      sample_valid <= measure;
      sample_tile <= tile;
      sample <= elapsed[8] ? 8'd255 : elapsed[7:0];
    end
  end

  // least and greatest per tile
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lat_min <= {4{8'd255}};
      lat_max <= '0;
    end else if (clear) begin
      lat_min <= {4{8'd255}};
      lat_max <= '0;
    end else if (sample_valid) begin
      for (int tile_index = 0; tile_index < 4; tile_index++) begin
        if (sample_tile == 2'(tile_index) && sample < lat_min[8*tile_index +: 8]) begin
          lat_min[8*tile_index +: 8] <= sample;
        end
        if (sample_tile == 2'(tile_index) && sample > lat_max[8*tile_index +: 8]) begin
          lat_max[8*tile_index +: 8] <= sample;
        end
      end
    end
  end

endmodule
