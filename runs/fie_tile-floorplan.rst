Tile floorplan and slices
=========================

The tile is floorplanned from its data flow. Records arrive on the south edge, each slice column keeps
its record bits from input register through the depth store, and pixels leave on the north edge over
their columns.

Outline
-------

Synthesis gives 1,589 um2 of cells. Swapping the 2,557 flops for SDFHx1 (1.35 um, 25 sites) adds
0.073 um2 each, 1,775 um2 in all, so 58% utilization needs a core of 3,061 um2. The core is 32 slice
columns wide, and a column must take one scan flop per row with room for logic beside it: 37 sites
(1.998 um) leave 12 sites next to each flop. That fixes the core width at 63.936 um, and 177 rows
(47.79 um) give 3,055 um2, or 58.1%. A ring of 0.54 um around the core carries the pins, so the die is
65.016 x 48.870 um, an aspect of 1.33.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 65.016 x 48.870 um
   * - core
     - 63.936 x 47.790 um, 32 columns of 37 sites, 177 rows
   * - slice column k
     - record bits 2k and 2k+1, x = 0.54 + 1.998 k um
   * - input registers
     - rows 0 to 7: a0, a1, b0, b1 of bit 2k, then of bit 2k+1
   * - store bands (columns 0 to 22)
     - rows 56 to 87 for bit 2k, 88 to 119 for bit 2k+1; entries 0 to 15 of store A, then of store B
   * - output registers (columns 0 to 15)
     - rows 175 and 176, under px_data 2k and 2k+1
   * - taps
     - both row ends and the west edge of column 16, every row
   * - grid
     - M1 and M2 rails, M5 straps every third column edge, M6 straps at 5.4 um, pins on the M6 straps

Pins are on M5, centred in their column on every other track. Column k carries bits 2k and 2k+1 of
bc_a0, bc_a1, bc_b0 and bc_b1 on the south edge, and px_data 2k and 2k+1 on the north edge. Reset, scan
enable and threshold sit at the west end of the south edge, and the fields that the scaler reads (phase,
row, pair, presence, tile position, valid, first, last) at the east end, beside the motion columns. The
clock enters at the middle of the south edge. scan_in k is under column 4k+1 and scan_out k over column
4k+2, so that chain k can be stitched within its four columns.

Failures on the way
-------------------

The first slice run stopped on a tap::

   slices: no room for u_in_reg.a0_q\[24\]$_DFF_P_ in column 12, row 0

The stock tap placement puts a tap every 25 um at offsets that follow the rows, and where one falls 11 to
24 sites into a column, neither side of it can take a 25-site flop. The taps are now placed by the
floorplan on column edges only: at both row ends and at the west edge of column 16. Every cell then lies
within 16 um of a tap, under the kit's 30 um, and every slice keeps room for its flop in each row.

The scan swap could not exchange the cell masters in place, because SDFH has two pins more than DFFHQN.
Each flop is made anew under its own name with its D, CLK and QN nets, and SE joins scan_en. SI stays
open until the chains are stitched.

The first outline (173 rows) was sized on an earlier draft of the RTL with 2,462 flops. The committed RTL
needs four rows more for the same 58%.
