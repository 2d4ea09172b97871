{
  "generated_by": "written by hand from the specification, section Release 1.2.1: held bus error flags",
  "release": "1.2.1",
  "route_layers": ["M1", "M2", "M3", "M4", "M5", "M6"],
  "landing_weights": {"M2": 3000, "M3": 1500},
  "reroute": ["_09951_", "eco_net171518"],
  "keepouts": [["M6", 157.1, 60.1, 157.33, 60.25]],
  "moves": [
    ["spare_c14_nand2_1", "A", "_10109_"],
    ["spare_c14_nand2_1", "B", "_10196_"],
    ["spare_c14_nand2_1", "Y", "u_apb_regs.status_write_a_n"],
    ["spare_c14_nand2_2", "A", "_05923_"],
    ["spare_c14_nand2_2", "B", "_05924_"],
    ["spare_c14_nand2_2", "Y", "u_apb_regs.status_write_b_n"],
    ["spare_c14_nor2_1", "A", "u_apb_regs.status_write_a_n"],
    ["spare_c14_nor2_1", "B", "u_apb_regs.status_write_b_n"],
    ["spare_c14_nor2_1", "Y", "u_apb_regs.status_write"],
    ["spare_c14_ao22_1", "A1", "u_apb_regs.status_write"],
    ["spare_c14_ao22_1", "A2", "net160029"],
    ["spare_c14_ao22_1", "B1", "net148341"],
    ["spare_c14_ao22_1", "Y", "u_apb_regs.wr_error_clear"],
    ["spare_c14_oai22_1", "A1", "net148341"],
    ["spare_c14_oai22_1", "A2", "_05998_"],
    ["spare_c14_oai22_1", "B1", "u_apb_regs.wr_error_held_n"],
    ["spare_c14_oai22_1", "B2", "u_apb_regs.wr_error_clear"],
    ["spare_c14_oai22_1", "Y", "u_apb_regs.wr_error_next"],
    ["spare_c14_flop_2", "D", "u_apb_regs.wr_error_next"],
    ["spare_c14_flop_2", "CLK", "clknet_leaf_22_pclk"],
    ["spare_c14_flop_2", "SE", "net163030"],
    ["spare_c14_flop_2", "SI", "u_apb_regs.rd_error_held_n"],
    ["spare_c14_flop_2", "QN", "u_apb_regs.wr_error_held_n"],
    ["eco_cell_2222", "B3", "u_apb_regs.wr_error_held_n"],
    ["spare_c14_aoi21_1", "A1", "u_apb_regs.status_write"],
    ["spare_c14_aoi21_1", "A2", "net160025"],
    ["spare_c14_aoi21_1", "B", "net148341"],
    ["spare_c14_aoi21_1", "Y", "u_apb_regs.rd_error_keep"],
    ["spare_c14_inv_1", "A", "u_apb_regs.rd_error_keep"],
    ["spare_c14_inv_1", "Y", "u_apb_regs.rd_error_clear"],
    ["spare_c14_nor2_2", "A", "net148341"],
    ["spare_c14_nor2_2", "B", "_05997_"],
    ["spare_c14_nor2_2", "Y", "u_apb_regs.rd_error_set"],
    ["spare_c14_inv_2", "A", "u_apb_regs.rd_error_set"],
    ["spare_c14_inv_2", "Y", "u_apb_regs.rd_error_set_n"],
    ["spare_c14_oai21_1", "A1", "u_apb_regs.rd_error_held_n"],
    ["spare_c14_oai21_1", "A2", "u_apb_regs.rd_error_clear"],
    ["spare_c14_oai21_1", "B", "u_apb_regs.rd_error_set_n"],
    ["spare_c14_oai21_1", "Y", "u_apb_regs.rd_error_next"],
    ["spare_c14_flop_1", "D", "u_apb_regs.rd_error_next"],
    ["spare_c14_flop_1", "CLK", "clknet_leaf_22_pclk"],
    ["spare_c14_flop_1", "SE", "net163030"],
    ["spare_c14_flop_1", "SI", "_00115_"],
    ["spare_c14_flop_1", "QN", "u_apb_regs.rd_error_held_n"],
    ["eco171584", "A", "u_apb_regs.rd_error_held_n"],
    ["u_apb_regs.config_q[28]$_DFFE_PP_", "SI", "u_apb_regs.wr_error_held_n"],
    ["_25143_", "A1", "spare_c14_lo"],
    ["_25143_", "A2", "spare_c14_lo"],
    ["u_revision.hi_0", "H", "u_revision.value_lo_0"],
    ["u_revision.lo_0", "L", "u_revision.value_hi_0"]
  ]
}
