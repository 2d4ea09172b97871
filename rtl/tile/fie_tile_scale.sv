// Moves the four records of a broadcast cycle to their splat positions and
// finds those that land in this tile's 4x4 block. The first stage scales each
// motion component by the phase (p for A, 256-p for B) and rounds to the
// nearest pixel with ties up. The second stage clamps the move to +-8, adds it
// to the window position and gives the hit and the pixel index in the block.
// Beside it, the depths of the even and odd record of each source are compared.
module fie_tile_scale (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       tile_x,
  input  logic [1:0]       tile_y,
  input  logic [7:0]       phase,
  input  logic [8:0]       phase_complement,
  input  logic             valid,
  input  logic             last,
  input  logic [4:0]       row,
  input  logic [3:0]       pair,
  input  logic [3:0]       present,
  input  logic [63:0]      a0,
  input  logic [63:0]      a1,
  input  logic [63:0]      b0,
  input  logic [63:0]      b1,
  output logic             splat_last,
  output logic [3:0]       splat_hit,
  output logic [3:0][3:0]  splat_index,
  output logic [3:0][45:0] splat_data,
  output logic [1:0]       odd_nearer
);

  function automatic logic [4:0] clamp_move(input logic signed [7:0] step);
    if (step > 8'sd8) begin
      return 5'd8;
    end else if (step < -8'sd8) begin
      return 5'b11000;
    end else begin
      return step[4:0];
    end
  endfunction

  // record r in the order of bc_present
  logic [63:0] record [4];

  assign record[0] = a0;
  assign record[1] = a1;
  assign record[2] = b0;
  assign record[3] = b1;

  // Scale and round
  logic        valid_q;
  logic        last_q;
  logic [4:0]  row_q;
  logic [3:0]  pair_q;
  logic [3:0]  present_q;
  logic [7:0]  step_x_q [4];
  logic [7:0]  step_y_q [4];
  logic [45:0] data_q [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      valid_q <= valid;
      last_q <= last;
    end
  end

  always_ff @(posedge clk) begin
    row_q     <= row;
    pair_q    <= pair;
    present_q <= present;
  end

  for (genvar r = 0; r < 4; r++) begin : g_stage1
    logic signed [9:0]  scale;
    logic signed [8:0]  motion_x;
    logic signed [8:0]  motion_y;
    logic signed [18:0] rounded_x;
    logic signed [18:0] rounded_y;

    assign scale     = (r < 2) ? signed'({2'b00, phase}) : signed'({1'b0, phase_complement});
    assign motion_x  = record[r][54:46];
    assign motion_y  = record[r][63:55];
    assign rounded_x = motion_x * scale + 19'sd512;
    assign rounded_y = motion_y * scale + 19'sd512;

    // |m*s| <= 65536, so the rounded step lies within -64..64 and fits 8 bits.
    always_ff @(posedge clk) begin
      step_x_q[r] <= rounded_x[17:10];
      step_y_q[r] <= rounded_y[17:10];
      data_q[r]   <= record[r][45:0];
    end
  end

  // Clamp, target pixel and hit
  // Coordinates are taken relative to the block origin in 7 bits, which hold
  // every target from -28 to 31 without overflow.
  logic        last2_q;
  logic [3:0]  hit_q;
  logic [3:0]  index_q [4];
  logic [45:0] data2_q [4];
  logic [1:0]  odd_nearer_q;

  for (genvar r = 0; r < 4; r++) begin : g_stage2
    logic [4:0] move_x;
    logic [4:0] move_y;
    logic [6:0] offset_x;
    logic [6:0] offset_y;
    logic       in_block;

    assign move_x   = clamp_move(step_x_q[r]);
    assign move_y   = clamp_move(step_y_q[r]);
    assign offset_x = {2'b00, pair_q, 1'(r % 2)} - 7'd8 - {3'b000, tile_x, 2'b00}
                    + {{2{move_x[4]}}, move_x};
    assign offset_y = {2'b00, row_q} - 7'd8 - {3'b000, tile_y, 2'b00}
                    + {{2{move_y[4]}}, move_y};
    assign in_block = (offset_x[6:2] == 5'd0) && (offset_y[6:2] == 5'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hit_q[r] <= 1'b0;
      end else begin
        hit_q[r] <= valid_q & present_q[r] & in_block;
      end
    end

    always_ff @(posedge clk) begin
      index_q[r] <= {offset_y[1:0], offset_x[1:0]};
      data2_q[r] <= data_q[r];
    end
  end

  // Peer depth test, one per source
  always_ff @(posedge clk) begin
    odd_nearer_q[0] <= data_q[1][45:30] < data_q[0][45:30];
    odd_nearer_q[1] <= data_q[3][45:30] < data_q[2][45:30];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last2_q <= 1'b0;
    end else begin
      last2_q <= last_q;
    end
  end

  assign splat_last = last2_q;
  assign splat_hit  = hit_q;
  assign odd_nearer = odd_nearer_q;

  for (genvar r = 0; r < 4; r++) begin : g_outputs
    assign splat_index[r] = index_q[r];
    assign splat_data[r]  = data2_q[r];
  end

endmodule
