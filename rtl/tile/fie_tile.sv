// Mocoa-FIE tile: splats the broadcast records that land in its 4x4 block of
// the region into one depth store per source, and after the region's last
// record drains the 16 pixels through the blender, one a cycle in raster order
// of the block. A record at the pins in cycle n is written to its store at the
// end of cycle n+3. With bc_last at the pins in cycle n, px_valid is high in
// cycles n+7 to n+22 for pixels 0 to 15.
module fie_tile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic [1:0]  tile_x,
  input  logic [1:0]  tile_y,
  input  logic [7:0]  cfg_phase,
  input  logic [15:0] cfg_threshold,
  input  logic        bc_valid,
  input  logic        bc_first,
  input  logic        bc_last,
  input  logic [4:0]  bc_row,
  input  logic [3:0]  bc_pair,
  input  logic [3:0]  bc_present,
  input  logic [63:0] bc_a0,
  input  logic [63:0] bc_a1,
  input  logic [63:0] bc_b0,
  input  logic [63:0] bc_b1,
  output logic        px_valid,
  output logic [31:0] px_data
);

  // Scan chains are stitched after placement.
  assign scan_out = 8'd0;

  // Input register
  logic        tile_rst_n;
  logic [1:0]  tile_x_q;
  logic [1:0]  tile_y_q;
  logic [7:0]  phase;
  logic [15:0] threshold;
  logic        valid;
  logic        last;
  logic [4:0]  row;
  logic [3:0]  pair;
  logic [3:0]  present;
  logic [63:0] a0;
  logic [63:0] a1;
  logic [63:0] b0;
  logic [63:0] b1;

  fie_tile_in_reg u_in_reg (
    .clk           (clk),
    .rst_n         (rst_n),
    .tile_x        (tile_x),
    .tile_y        (tile_y),
    .cfg_phase     (cfg_phase),
    .cfg_threshold (cfg_threshold),
    .bc_valid      (bc_valid),
    .bc_last       (bc_last),
    .bc_row        (bc_row),
    .bc_pair       (bc_pair),
    .bc_present    (bc_present),
    .bc_a0         (bc_a0),
    .bc_a1         (bc_a1),
    .bc_b0         (bc_b0),
    .bc_b1         (bc_b1),
    .rst_n_q       (tile_rst_n),
    .tile_x_q      (tile_x_q),
    .tile_y_q      (tile_y_q),
    .phase_q       (phase),
    .threshold_q   (threshold),
    .valid_q       (valid),
    .last_q        (last),
    .row_q         (row),
    .pair_q        (pair),
    .present_q     (present),
    .a0_q          (a0),
    .a1_q          (a1),
    .b0_q          (b0),
    .b1_q          (b1)
  );

  // Phase complement
  // 256 - p scales the B records and weights the A colors. It is registered
  // to keep the subtraction out of both multipliers, which is safe because
  // the phase only changes between frames.
  logic [8:0] phase_complement_q;

  always_ff @(posedge clk) begin
    phase_complement_q <= 9'd256 - {1'b0, phase};
  end

  // Scaler
  logic             splat_last;
  logic [3:0]       splat_hit;
  logic [3:0][3:0]  splat_index;
  logic [3:0][45:0] splat_data;
  logic [1:0]       splat_odd_nearer;

  fie_tile_scale u_scale (
    .clk              (clk),
    .rst_n            (tile_rst_n),
    .tile_x           (tile_x_q),
    .tile_y           (tile_y_q),
    .phase            (phase),
    .phase_complement (phase_complement_q),
    .valid            (valid),
    .last             (last),
    .row              (row),
    .pair             (pair),
    .present          (present),
    .a0               (a0),
    .a1               (a1),
    .b0               (b0),
    .b1               (b1),
    .splat_last       (splat_last),
    .splat_hit        (splat_hit),
    .splat_index      (splat_index),
    .splat_data       (splat_data),
    .odd_nearer       (splat_odd_nearer)
  );

  // Drain sequence
  // Entry 0 is drained in the cycle after the last splat is written.
  logic       drain_active_q;
  logic [3:0] drain_index_q;

  always_ff @(posedge clk) begin
    if (!tile_rst_n) begin
      drain_active_q <= 1'b0;
      drain_index_q  <= 4'd0;
    end else if (splat_last) begin
      drain_active_q <= 1'b1;
      drain_index_q  <= 4'd0;
    end else if (drain_active_q) begin
      drain_active_q <= drain_index_q != 4'd15;
      drain_index_q  <= drain_index_q + 4'd1;
    end
  end

  // Depth stores
  logic        read_valid_a;
  logic [45:0] read_data_a;
  logic        read_valid_b;
  logic [45:0] read_data_b;

  fie_tile_store u_store_a (
    .clk          (clk),
    .rst_n        (tile_rst_n),
    .scan_en      (scan_en),
    .even_hit     (splat_hit[0]),
    .even_index   (splat_index[0]),
    .even_data    (splat_data[0]),
    .odd_hit      (splat_hit[1]),
    .odd_index    (splat_index[1]),
    .odd_data     (splat_data[1]),
    .odd_nearer   (splat_odd_nearer[0]),
    .drain_active (drain_active_q),
    .drain_index  (drain_index_q),
    .read_valid   (read_valid_a),
    .read_data    (read_data_a)
  );

  fie_tile_store u_store_b (
    .clk          (clk),
    .rst_n        (tile_rst_n),
    .scan_en      (scan_en),
    .even_hit     (splat_hit[2]),
    .even_index   (splat_index[2]),
    .even_data    (splat_data[2]),
    .odd_hit      (splat_hit[3]),
    .odd_index    (splat_index[3]),
    .odd_data     (splat_data[3]),
    .odd_nearer   (splat_odd_nearer[1]),
    .drain_active (drain_active_q),
    .drain_index  (drain_index_q),
    .read_valid   (read_valid_b),
    .read_data    (read_data_b)
  );

  // Blender
  logic        pixel_valid;
  logic [31:0] pixel_data;

  fie_tile_blend u_blend (
    .clk              (clk),
    .rst_n            (tile_rst_n),
    .phase            (phase),
    .phase_complement (phase_complement_q),
    .threshold        (threshold),
    .drain_active     (drain_active_q),
    .read_valid_a     (read_valid_a),
    .read_data_a      (read_data_a),
    .read_valid_b     (read_valid_b),
    .read_data_b      (read_data_b),
    .pixel_valid      (pixel_valid),
    .pixel_data       (pixel_data)
  );

  // Output register
  fie_tile_out_reg u_out_reg (
    .clk         (clk),
    .rst_n       (tile_rst_n),
    .pixel_valid (pixel_valid),
    .pixel_data  (pixel_data),
    .px_valid    (px_valid),
    .px_data     (px_data)
  );

endmodule
