// Tile input register for the broadcast bus, configuration and reset
module fie_tile_in_reg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  tile_x,
  input  logic [1:0]  tile_y,
  input  logic [7:0]  cfg_phase,
  input  logic [15:0] cfg_threshold,
  input  logic        bc_valid,
  input  logic        bc_last,
  input  logic [4:0]  bc_row,
  input  logic [3:0]  bc_pair,
  input  logic [3:0]  bc_present,
  input  logic [63:0] bc_a0,
  input  logic [63:0] bc_a1,
  input  logic [63:0] bc_b0,
  input  logic [63:0] bc_b1,
  output logic        rst_n_q,
  output logic [1:0]  tile_x_q,
  output logic [1:0]  tile_y_q,
  output logic [7:0]  phase_q,
  output logic [15:0] threshold_q,
  output logic        valid_q,
  output logic        last_q,
  output logic [4:0]  row_q,
  output logic [3:0]  pair_q,
  output logic [3:0]  present_q,
  output logic [63:0] a0_q,
  output logic [63:0] a1_q,
  output logic [63:0] b0_q,
  output logic [63:0] b1_q
);

  // The reset arrives synchronous from the branch register at the top. This
  // copy resets every other register of the tile, including the two below.
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      valid_q <= 1'b0;
      last_q  <= 1'b0;
    end else begin
      valid_q <= bc_valid;
      last_q  <= bc_valid & bc_last;
    end
  end

  // Tile position is tied at the top; it is registered to keep the port
  // paths short.
  always_ff @(posedge clk) begin
    tile_x_q    <= tile_x;
    tile_y_q    <= tile_y;
    phase_q     <= cfg_phase;
    threshold_q <= cfg_threshold;
  end

  // records and their place in the window
  always_ff @(posedge clk) begin
    row_q     <= bc_row;
    pair_q    <= bc_pair;
    present_q <= bc_present;
    a0_q      <= bc_a0;
    a1_q      <= bc_a1;
    b0_q      <= bc_b0;
    b1_q      <= bc_b1;
  end

endmodule
