// Scan shift flush of the placed fie_tile netlist at 100 MHz
module scan_flush_tile_tb;

  logic clk = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [31:0] px_data;
  logic px_valid;

  always #5ns clk = ~clk;

  fie_tile dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tile_x        (2'd0),
    .tile_y        (2'd0),
    .cfg_phase     (8'd0),
    .cfg_threshold (16'd0),
    .bc_valid      (1'b0),
    .bc_first      (1'b0),
    .bc_last       (1'b0),
    .bc_row        (5'd0),
    .bc_pair       (4'd0),
    .bc_present    (4'd0),
    .bc_a0         (64'd0),
    .bc_a1         (64'd0),
    .bc_b0         (64'd0),
    .bc_b1         (64'd0),
    .px_valid      (px_valid),
    .px_data       (px_data)
  );

  scan_flush_check #(
    .CHAINS (8)
  ) check (
    .chain_clock ({8{clk}}),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
