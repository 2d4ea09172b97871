# Top settings of release 2.1, which start from those of speed grade 2.0

source flow/mocoa_fie/settings-2.0.tcl

# Checks
# The stitching of 2.0 gives the top's clk chains 1,145, 1,145, 1,145, 1,145 and 1,142 scan flops, 3 apart
# against the 2 that the placed check allows. The longest is as long as in an even split, so the test time
# is the same, and the spread is listed up to this figure.
set listed_chain_spread 3

# Spares
# In a layout trial of 2.1 the rows within 10 um of the REVISION ties' site, beside the REVISION read
# multiplexer, held no gap for a tie pair, so the pairs may lie up to 15 um away.
set spare_gap_reach 15

# Tiles and SRAMs on the register tree
# The global routes read the registers some 50 ps later than the extracted wires (435 against 386 ps), and
# the tile and SRAM buffers by less, so feeding these again there put a tile 29 ps after the mean and the
# tiles 56 ps apart. They keep the feed of the clock tree stage.
set route_feed_rounds 0

# No net within 40 um of window pair 0 (a_even, a_odd) reaches their clock pins before the mean, so an SRAM
# left over 10 ps off its aim may take a net up to 50 um away. Only strong drivers may serve so: a BUFx4
# above the broadcast's registers, loaded by such a feed, put them 11 ps late and the skew at 73.8 ps.
set sram_feed_reach 50.0
set sram_feed_gap 10.0
set sram_feed_drivers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Setup repair at the clock tree stage
# Where one path stays failing there (a tile-to-tile scan hop at -20 ps), the repair sized all cells of the
# top together, 32,048 resizes and 4,258 buffers, which moved the registers' mean by 14 ps and the tiles' pins
# by up to 25 ps after the feed. It now resizes the failing paths' cells alone, and the later stages close
# them on routed wires.
set tree_repair_few_cells 1

# SRAMs that the feed leaves more than 10 ps before their aim, where no net within reach comes later, take a
# second buffer: window pair 2 b otherwise led the mean by 81.5 ps.
set sram_early_gap 10.0
