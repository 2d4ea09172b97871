# Tile floorplan and layer settings

# Outline
# Synthesis gives 1,589 um2 of cells, 1,775 um2 once its 2,557 flops are scan flops (SDFHx1, 25 sites), so
# 58% needs a core of 3,061 um2. 32 slice columns of 37 sites (1.998 um, one scan flop and 12 sites of
# logic in each row) by 177 rows give 63.936 x 47.790 um (3,055 um2), 58.1%, and with the pin ring a die
# of 65.016 x 48.870 um, an aspect of 1.33.
set column_count 32
set column_sites 37
set row_count 177
set core_margin 0.54
set target_utilization 0.58
set aspect_limits {1.0 1.4}

# Slices
# Rows from the south edge of the core. The 32 registers of one record bit form a band, and bit 2k+1 lies
# on the band of bit 2k.
set input_rows 8
set band_first_row 56
set band_rows 32

# Scan
# Chain k takes its scan input under column 4k+1 and its output over column 4k+2.
set chain_count 8

# Power grid
# M5 straps stand on the slice column edges, one every this many columns.
set strap_columns 3

# Layers
set min_routing_layer M2
set max_routing_layer M6
set pin_layer M5
set pin_length 0.24

# Placement
set place_density 0.55
set port_buffer_cell BUFx2_ASAP7_75t_R
set keep_port_buffers 0

# Clock tree
# LVT buffers, BUFx12f at the root. Skew is bounded so that the tree builder does not spend it on slack,
# well inside the 5% of the period (47 ps) that sign-off allows registers on port paths. A slew aim of
# 40 ps at SS leaves every clock pin, the clock gates' included, near 40 ps at TT against the kit's 60 ps.
# In a trial at 70 ps the registers spread further apart and hold repair took about 300 more delay cells.
set min_clock_layer M4
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 20
set clock_max_slew 40

# Repair
# Hold is repaired to 12 ps on the flow's estimates, which sign-off reads as about 8 ps after extraction.
# Flat timing at the top reads hold inside a block 4 to 6 ps worse.
set hold_margin 12

# Global route
# The stock reserve of a quarter of each layer left one gcell edge over its reduced capacity. With 0.15 the
# tile routes with none, and detailed routing ends with no violation.
set routing_adjustment 0.15

# Fill
# Decaps where they fit and plain fillers in the last gaps, each in the threshold flavour of its
# neighbours, since the flavours differ in their implant layers.
set fill_cells {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}

# Speed grade
# A grade's own settings, which make names, take the place of the values above.
if {[info exists ::env(FIE_TILE_GRADE_SETTINGS)]} {
  source $::env(FIE_TILE_GRADE_SETTINGS)
}
