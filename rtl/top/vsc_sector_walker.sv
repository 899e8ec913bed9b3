module vsc_sector_walker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  db,

  input  logic        own_valid,
  input  logic [8:0]  own_first,
  input  logic [8:0]  own_last,
  input  logic [15:0] own_b_first,
  input  logic [15:0] own_b_word,
  input  logic        prev_shared,
  input  logic        next_shared,
  input  logic [2:0]  next_first,
  input  logic [8:0]  next_last,
  input  logic [15:0] next_b_first,

  input  logic        load,
  input  logic        grant,
  output logic        request,
  output logic        last,
  output logic        split,
  output logic [5:0]  word,
  output logic [21:0] segment,
  output logic [21:0] second
);

  logic [5:0]  word_start;
  logic [5:0]  word_end;
  logic        first_word;
  logic [15:0] beam_start;
  logic [2:0]  voxel_start;
  logic [2:0]  voxel_end;
  logic [2:0]  second_start;
  logic [2:0]  second_end;

  // a word shared with the previous sector went out as that walker's split pair
  assign word_start = own_first[8:3] + {5'd0, prev_shared};
  assign word_end = own_last[8:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (load) begin
      request <= own_valid && (word_start <= word_end);
    end else if (grant && last) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      word <= word_start;
      last <= (word_start == word_end);
      first_word <= !prev_shared;
      beam_start <= prev_shared ? own_b_word : own_b_first;
    end else if (grant) begin
      word <= word + 6'd1;
      last <= (word + 6'd1 == word_end);
      first_word <= 1'b0;
      beam_start <= first_word ? own_b_word : beam_start + {3'd0, db, 3'd0};
    end
  end

  // segment fields: nm1, v0, b0
  assign voxel_start = first_word ? own_first[2:0] : 3'd0;
  assign voxel_end = last ? own_last[2:0] : 3'd7;
  assign segment = {voxel_end - voxel_start, voxel_start, beam_start};

  // second half of a split pair, taken from the next sector
  assign split = last && next_shared;
  assign second_start = next_first;
  assign second_end = (next_last[8:3] == word) ? next_last[2:0] : 3'd7;
  assign second = {second_end - second_start, second_start, next_b_first};

endmodule
