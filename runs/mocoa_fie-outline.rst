Top outline from the hardened tile
==================================

The first top outline (record: Top floorplan from the first tile views) kept the plan's 684 x 300 um
L, which had been drawn for a tile of about 84 x 60 um. The synthesized tile came out at 65.016 x
48.87 um, so the top's standard cells filled 4.2% of its free rows and wide empty margins stood around
the tiles. This run derives the L again from the views that are placed in it: the tile's LEF, the
SRAM LEFs (fakeram_256x64 16.72 x 42.0 um, fakeram7_64x256 33.25 x 46.8 um), channels of 11.88 um,
and the room that the top's own cells need. The tiles keep their legs and their order, so the
branch table of the RTL is unchanged.

Derivation
----------

The height comes from the tile rows. Every row needs a broadcast channel below it and a pixel channel
above it, and the die edges count as channels too. Four rows of 48.87 um and five channels of 11.88
um give 254.88 um. That is an even number of rows (944), which would put the notch edge exactly on a
row boundary, and the rail along that boundary east of the notch was then cut off from the grid. We
add one row, so the height is 255.15 um and the notch edge at y = 127.575 um falls in the middle of a
row. The notch edge lies in the channel between the second and third tile rows, which leaves the SE
leg 6.075 um above its upper row for its 99 pixel wires.

The width comes from the south half, which holds the most in a row. Going east along the south edge:

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - item
     - width (um)
     - what sets it
   * - west margin
     - 4.32
     - 115 west pins on M4 at about 1.2 um, each jogging on M3 or M5 to the nearest channel, and
       their port buffers; ten steps of the 0.432 um tile grid
   * - SW leg, two columns
     - 141.912
     - 2 x 65.016 + 11.88
   * - gap to the window SRAMs
     - 2.16
     - the SRAM backs face the leg across two 1 um halos, with no row between
   * - window SRAMs, three pairs
     - 118.51
     - 6 x 16.72 + 3 pin channels of 4.61 + 2 back gaps of 2.18 (sites of 0.054 um)
   * - corridor strip
     - 12.224
     - collector and write manager in 7.5 um of rows, a 2.7 um band of hold cells along the output
       SRAM pins, two halos
   * - output SRAMs
     - 33.25
     - stacked one above the other, pins facing west
   * - gap to the SE leg
     - 2.12
     - two halos, up to the tile grid
   * - SE leg, three columns
     - 218.808
     - 3 x 65.016 + 2 x 11.88
   * - east margin
     - 1.08
     - one halo, up to an even number of sites so that the notch corner lies on a site
   * - total
     - 534.384
     -

The north half is half as wide, 267.192 um. The NW leg takes 218.808 um from the same west margin, so
the north corridor is 44.064 um wide. Its own load is small: the NW branch (297 nets up to the upper
row) and the NW pixel return (198 nets down) cross it on M3, M5 and M7, which needs about 15 um, and
the placer puts the NW tiles' pixel capture registers there. The south half therefore sets both
widths, and the corridor takes what is left.

The outline is 534.384 x 255.15 um less the notch from (267.192, 127.575), 102,261 um2, a third less
than the 153,900 um2 of the first outline.

The pin channel between the two SRAMs of a pair faces 148 inputs in each frame row (64 data, 8
address, ``ce`` and ``we`` on each SRAM). Every input needs about 50 ps of hold in these views, three
to five delay cells of about 0.073 um2, so 32 to 54 um2 over the SRAM's 42 um. Two halos and about
2.5 um of rows (107 um2 a frame row) hold that at 30 to 50%. The two output SRAMs have 264 inputs each, 116
to 193 um2 of hold cells in all, which go into the 2.7 um band (253 um2 over the two 46.8 um pin edges).

The corridor strip was sized for the corridor's own logic: the collector (1,040 flops), the write
manager (525) and the SE branch registers (297), about 900 um2 with their gates. At 50% that asks
for 1,800 um2 of rows. The rows under, between and above the output SRAMs give 1,027 um2 and the
strip's 7.5 um of logic rows another 957 um2.

Vertically, frame B of the window SRAMs stands below the channel between the two lower tile rows and
frame A above it, at y = 17.28 and 73.44 um on the 2.16 um grid of whole rows and M4 tracks. The two
output SRAMs stand at y = 12.96 and 73.44 um on either side of the same channel. The channel thus
runs on from the SW leg through the memory block and the corridor into the SE leg, as a street for
the group mux, S1 and the branch registers. The 16.28 um under frame B take the AXI pin registers
and the read manager.

Places
------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - macros
     - lower left corner (um), all R0 unless noted
   * - tile rows
     - y = 11.88, 72.63, 133.38, 194.13 (pitch 60.75)
   * - SW leg: tiles 0, 1 (lower), 9, 8 (upper)
     - x = 4.32, 81.216
   * - SE leg: tiles 2 to 4 (lower), 7 to 5 (upper)
     - x = 314.496, 391.392, 468.288
   * - NW leg: tiles 10 to 12 (lower), 15 to 13 (upper)
     - x = 4.32, 81.216, 158.112
   * - window pairs 0, 1, 2, even (MY) and odd
     - x = 148.392 and 169.722, 188.622 and 209.952, 228.852 and 250.182; frame B at y = 17.28,
       frame A at y = 73.44
   * - output SRAMs 0 and 1
     - x = 279.126, y = 12.96 and 73.44
   * - channels between tiles
     - 11.88 in both directions
   * - pins, south edge
     - 610: 303 of the read channel from x = 148.392 to 229.6, ``clk`` at 230.028 and ``rst_n``
       at 230.22, 305 of the write channel from 230.6 to 312.376; one pin every 0.27 um
   * - pins, west edge
     - 115: 107 from y = 2 to 125.6, the 8 tile chain outputs above the highest tile row
   * - pins, notch edges and others
     - none

Cause and fix
-------------

The new outline first placed with the old stage settings at +28.2 ps, but the trial global route
found 2,623 gcell edges above the quarter of the tracks that the detailed router is left, and its
tightest place, at 123%, was the mouth of the SW channel between the two rows. The APB registers and
the commit, next and working copies of the configuration (680 flops) had settled in the SW leg's
channels, between the APB pins and the clk logic, beside 363 broadcast and pixel wires. Soft
blockages over the three legs now keep the placer's logic out of the tile channels, while repair
still buffers the long wires there. That took the crowded edges down to 77 and the placed slack to
+81.8 ps.

Three other arrangements were tried and dropped. Branch registers kept at the mouth of each leg
missed by -79.5 ps (-286.6 ps while delay cells still served as buffers), since the fanout to six
tiles then spans the whole leg in 60% of the period.
Branch registers kept in the channel between the two rows of each leg made the SW channel unroutable
(493% at its mouth). APB pins on the NW leg's edge, with or without the APB registers kept in the
north corridor, crowded the channel at the notch (604 and 5,859 crowded edges).

Two settings of the placement stage also changed. The repairs had used delay cells as slew buffers,
at about 200 ps a stage, and the timed global placement added buffers for 60 to 75% of the logic
area on cells that were still moving. Delay cells are now kept for hold repair, and buffering is left
to the repairs after placement: at the same outline the standard cell area fell from 5,847 to 4,694
um2 and the slack rose from +61.2 to +79.8 ps.

Meanwhile the tile's views moved to the routed tile, with its scan chains, which end in lockup
latches that release at the falling edge. The first placement on those views missed by -180.8 ps at
``scan_out[13:6]``::

   scan_out[13] (output)                 445.0  625.8 -180.8 (VIOLATED)

Nothing samples ``scan_out`` in functional mode, so the functional constraints no longer time setup
to those eight ports. Shift mode times them, and their hold stays timed.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - first outline, first tile views
     - new outline, same views
     - new outline, routed tile views
   * - outline (um)
     - 684 x 300
     - 534.384 x 255.15
     - 534.384 x 255.15
   * - standard cells (um2) in free rows (um2)
     - 3,633 in 85,682 (4.2%)
     - 4,694 in 33,970 (13.8%)
     - 4,934 in 33,970 (14.5%)
   * - placed WNS, TNS (ps)
     - +75.5, 0
     - +79.8, 0
     - -2.2, -5.1
   * - trial global route: gcell edges over the router's reserve, overflow
     - 123, none
     - 41, none
     - 11, none
   * - WNS on the trial route's wires (ps)
     - -51.7
     - -1.5
     - +16.8

Timing is at SS with 5% derates, 28 ps of setup uncertainty and ideal clocks. The first column was
rerun here from the stages of the record Top scan chains and setup repair. The last run placed
33,334 cells on a netlist of 14,867, and the floorplan check reported::

   widest tile channel 11.880 um
   pins: 610 south, 115 west, 0 elsewhere
   scan chains: 1132, 1132, 1132, 1132, 1130, 428 flops
   cells 33334, 4934 um2 in 33970 um2 of rows, 14.5%
   floorplan targets met

With the case ``tests/cases/top_floorplan_faults.tcl`` it failed, as it should, with 16 lines, among
them::

   FAIL g_tile\[0\].u_tile: channel to the east is 14.180 um
   FAIL the hold room in front of u_output.u_sram_0.u_ram is open to logic
   FAIL pin frame_done at (400.788, 127.475) is on the notch edge
   FAIL scan chain 3 does not reach scan_out[3]

Most of the area beyond the first outline's is repeaters on the broadcast. The branch registers now
sit by S1 near the inner corner, since the channels take no logic, so each of the 891 branch nets
crosses its whole leg. The tile channels and the west margin hold 1,150 um2, nearly all of it buffers.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - region of the last run
     - rows (um2)
     - cells (um2)
     - use
   * - memory block, under frame B
     - 1,947
     - 1,120
     - 57.5%
   * - memory block, street between the frames
     - 1,438
     - 1,012
     - 70.4%
   * - memory block, above frame A
     - 1,333
     - 303
     - 22.7%
   * - window pin channels (hold rooms)
     - 641
     - 177
     - 27.6%
   * - corridor strip
     - 1,364
     - 668
     - 49.0%
   * - around the output SRAMs
     - 1,027
     - 333
     - 32.4%
   * - north corridor
     - 5,511
     - 185
     - 3.4%
   * - tile channels and west margin
     - about 21,000
     - 1,150
     - 5.5%

The closest paths are the tile chain hops that cross the memory block, from the lockup latch of tile
7 to tile 8 and of tile 1 to tile 2. They run about 340 um through seven buffers in half a period::

   g_tile[8].u_tile/scan_in[7] (fie_tile)  788.1  790.3   -2.2 (VIOLATED)
   g_tile[2].u_tile/scan_in[7] (fie_tile)  786.8  788.3   -1.5 (VIOLATED)
   g_tile[2].u_tile/scan_in[1] (fie_tile)  785.6  786.9   -1.3 (VIOLATED)

The next are the write manager's row address adder and the fill buffers of the read manager, at
+52 ps and more in the runs before the routed tile views. On the trial route's wires the hops read
+16.8 ps.

The 11 crowded gcell edges of the trial route are each one track over the reserve: at the mouth of
the SW channel between the rows (x = 141 um), in the street over pair 0, where the SE channel
between the rows crosses the SE leg's first column channel, in the channel at the notch, and at the
foot of the pin edge of output SRAM 1. None is over the real capacity.

Stage times on four pinned cores: floorplan 0.1 s, grid 0.3 s, pins 0.7 s, placement 17.1 s,
constraint checks 13.9 s (functional) and 17.0 s (shift), trial route 3.4 s, floorplan check 4.3 s,
picture 1.9 s. The early sign-off run on the placed top passed lock, placement (taps), exceptions,
constrained and sdc in about 70 s.

Open
----

The street between the window frames is the densest place of the top, at 70% before the clock tree
and hold repair. A placement density of 0.50 instead of 0.60 evens the memory block out (street 60%,
above frame A 44%) at the cost of 50 crowded edges instead of 11, and the same slack. The flow keeps
0.60 until the clock tree shows what the street needs.

The tile chain hops across the memory block are within 2.2 ps of the period at placement. They will
move with the clock tree, since the tiles' clock arrivals differ from the top's.

The north corridor stands nearly empty. It follows from the south half, so it can only shrink with
the south half, for instance with narrower pin channels once hold repair shows how many cells the
SRAM inputs take.

Hold was not looked at, since the clocks are ideal here, and the SRAMs have typical views only, so
their figures are estimates. No detailed route was run. The last column rests on tile views written
while the tile flow was being extended, from the routed tile.
