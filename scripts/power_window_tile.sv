// Tile 0 as its routed netlist, every other tile and the top as RTL

config power_window_tile;
  design work.mocoa_fie_tb work.power_window_stop;
  default liblist work;
  instance mocoa_fie_tb.dut.g_tile[0].u_tile liblist netlist work;
endconfig

bind mocoa_fie_tb.dut.g_tile[0].u_tile power_window_tap u_power_window_tap (
  .clk(clk), .bc_valid(bc_valid), .bc_first(bc_first), .tile_x(tile_x), .tile_y(tile_y)
);
