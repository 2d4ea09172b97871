// The top as its routed netlist, with the tiles as RTL and the SRAMs as models

config power_window_top;
  design work.mocoa_fie_tb work.power_window_stop;
  default liblist work;
  instance mocoa_fie_tb.dut liblist netlist work;
endconfig

bind fie_tile power_window_tap u_power_window_tap (
  .clk(clk), .bc_valid(bc_valid), .bc_first(bc_first), .tile_x(tile_x), .tile_y(tile_y)
);
