// Region starts at tile 0's pins and the end of a power window, beside the top-level testbench
`timescale 1ps/1ps

// A region starts at the clock edge that takes bc_first into the tile.
module power_window_tap (
  input logic       clk,
  input logic       bc_valid,
  input logic       bc_first,
  input logic [1:0] tile_x,
  input logic [1:0] tile_y
);
  longint unsigned cycle = 0;
  wire watched = tile_x === 2'd0 && tile_y === 2'd0;

  always @(posedge clk) begin
    if (watched && bc_valid === 1'b1 && bc_first === 1'b1)
      $display("POWER_WINDOW region %0d %0d", cycle, $time);
    cycle <= cycle + 1;
  end

  final if (watched) $display("POWER_WINDOW end %0d %0d", cycle, $time);
endmodule

// Activity is counted up to the end of the run, so a window ends the run.
module power_window_stop;
  real stop_ns;

  initial begin
    if ($value$plusargs("window_stop_ns=%f", stop_ns)) begin
      #(stop_ns * 1000.0);
      $display("POWER_WINDOW stop %0d", $time);
      $finish;
    end
  end
endmodule
