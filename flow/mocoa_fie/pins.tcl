# mocoa_fie pins

set results $::env(MOCOA_FIE_RESULTS)
set_thread_count $::env(THREADS)

read_db $results/power.odb
source [file dirname [info script]]/libraries.tcl
read_sdc $::env(MOCOA_FIE_SDC)

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# AXI read manager under the memory block
set_io_pin_constraint -region bottom:194-334 -pin_names [port_names {
  axi_araddr[*] axi_arvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid axi_rready
}]

# AXI write manager under the east corridor
set_io_pin_constraint -region bottom:338-406 -pin_names [port_names {
  axi_awaddr[*] axi_awvalid axi_awready axi_wdata[*] axi_wlast axi_wvalid axi_wready
  axi_bresp[*] axi_bvalid axi_bready
}]

# Clock and reset at the middle of the memory block
place_pin -pin_name clk -layer M5 -location {267.012 0.1} -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location {268.020 0.1} -force_to_die_boundary

# APB, sideband, scan inputs and the top's own chain outputs on the west edge of the southwest leg
set_io_pin_constraint -region left:2-148 -pin_names [port_names {
  pclk presetn apb_* frame_* scan_en scan_in[*] scan_out[0] scan_out[1] scan_out[2]
  scan_out[3] scan_out[4] scan_out[5]
}]

# Tile chain outputs beside the last tile
set_io_pin_constraint -region left:152-298 -pin_names [port_names {
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

write_db $results/pins.odb
