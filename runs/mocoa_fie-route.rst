Top clock trees and routing
===========================

This run takes the placed top through its clock trees, global and detailed routing, fill and the GDS
merge (``make cts-mocoa_fie route-mocoa_fie gds-mocoa_fie``), on the tile views and GDS written from
the routed tile. It also retimes the tile scan chains, so that the functional constraints time
``scan_out[13:6]`` without the false path that they had.

Tile scan chains
----------------

A tile chain leaves each tile from a lockup latch that releases at the falling edge, so every hop to
the next tile has half a period. The false path on ``scan_out[13:6]`` is gone. Instead every tile
chain now ends in a flop on ``clk`` beside the ``scan_out`` pins, and a flop on ``clk`` stands halfway
along every hop over 100 um. The first clock tree showed why the hops need them::

   g_tile[1].u_tile -> g_tile[2].u_tile/scan_in[7]     -66.6 (VIOLATED)   280 um across the memory block
   g_tile[11].u_tile -> g_tile[12].u_tile/scan_in[1]   -34.9 (VIOLATED)   126 um between tiles side by side

Only the three hops between tiles stacked in one column (4 to 5, 9 to 10, 12 to 13) stay as they
were. Each chain thus gains 13 flops, and a buffer stands at each tile ``scan_out`` pin, because the
latch drives 20 fF with 400 ps of slew. The floorplan check traces the chains through these flops, and
its fault case now also takes ``scan_out[6]`` straight from tile 15.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - chains
     - flops
     - at the port
   * - 0 to 3, 4 (top, ``clk``)
     - 1,132, 1,130
     - as before
   * - 5 (top, ``pclk``)
     - 428
     - as before
   * - 6 to 10 (tile chains 0 to 4)
     - 5,133 (5,120 in the tiles and 13 at the top)
     - inverted
   * - 11 to 13 (tile chains 5 to 7)
     - 5,117 (5,104 and 13)
     - inverted

The netlist scan flush passed on the new placement with these lengths and no mismatch.

Clock trees
-----------

``clk`` reaches 5,762 flops, 16 clock gates, 16 tile clock pins and 14 SRAM clock pins, and ``pclk``
reaches 428 flops. The tiles' views give the delay of their own trees (``max_clock_tree_path``):
139 to 170 ps at SS, 104 to 146 at TT and 85 to 122 at FF over the pin's slew. The trees are built at
a 60 ps slew aim and a 30 ps skew bound, with the clock estimated on M5. Five steps of our own follow:

- Each tile clock pin gets a buffer of its own in the channel below it. Shared leaves had sat up to 75
  um from a pin, round the tile, with 80 ps of slew.
- The SRAM clock pins leave the tree while it is built. Each then gets a buffer beside it, and each tile
  and SRAM buffer is fed from the net of the ungated tree within 40 um whose arrival puts the tile's
  registers at the registers' mean and the SRAM pin 50 ps before it. This is done in three rounds that
  measure the buffer and its wire, after the tree and again on the global routes.
- A clock gate over 30 um from its driver gets a buffer beside it (one gate, which had 93 ps of slew).
- Tree buffers whose pins see over 55 ps at SS are sized up.
- A register on a port path more than 25 ps off the registers' mean moves to a tree net within 25 um
  that meets it, after the tree and again on the global routes. Without this step the first whole
  sign-off found one chain-end register 55.4 ps after the mean at SS, over the 47 ps allowed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - after the tree, SS
     - first tree (SRAMs on tree nets)
     - this run
   * - top registers on ``clk`` (ps)
     - 401 to 502, mean 419
     - 342 to 404, mean 369
   * - tiles' registers, pin and view (ps)
     - 390 to 408
     - 359 to 400, mean 378
   * - SRAM clock pins (ps)
     - 406 to 450, mean 429
     - 324 to 360, mean 344
   * - worst clock pin slew at SS / TT (ps)
     - 166 / 145 (an SRAM)
     - 52 / 37
   * - hold endpoints at FF before hold repair
     - 1,650
     - 511, 28 of them SRAM inputs

Most of the remaining hold endpoints are AXI read data registers, whose port delay of 0 counts
from the registers' mean arrival, and chain hops between leaves. Without the lead every one of the
1,416 SRAM inputs would need its own delay cells.

Global and detailed routing
---------------------------

The first global route had no overflow, but its repair ran 25 minutes and the incremental route after it
stopped on congestion: 110% of the tracks asked for, up to 68 times the capacity at the notch corner. The
design repair there had also cured supposed crosstalk, which no limit asks for, rebuffered clock nets and
left 7,480 endpoints failing setup. The stage now repairs slew and load without those cures, in 2 s, with
scan_en free and a 40% margin, so that the enable's tree meets the 320 ps limit once routed too (the
first whole sign-off found 14 enable pins up to 361 ps). It then feeds the tile and SRAM clocks and the
port registers again on the routed wires, repairs hold only at the ends that miss, then setup, and
routes incrementally after each. The clock nets come out 15 to 30% longer than estimated, so the feeding
moves a few buffers and registers (2 to 7 a round). Global routing then ends without overflow, with
3,422 gcell edges reaching into the quarter of the tracks held back for the detailed router.

The first detailed route left 55 markers: 37 of VDD to VSS spacing on M8 and M9, where straps of 1.6 um
must stand 1 um apart, and 18 end-of-line and corner markers on M5 where signals leave a tile's north
pins beside the end of a core strap. The grid now spaces M8 and M9 straps 1 um apart and stops the
core straps 1 um short of the tiles. The detailed route then ends with none, and three rounds of repair
on extracted wires keep it so.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - placed (ideal clocks)
     - routed, extracted
   * - WNS / TNS setup, func, SS (ps)
     - +92.7 / 0
     - +60.2 / 0
   * - WNS hold, func, FF (ps)
     - not timed
     - +2.3
   * - WNS setup / hold, shift, SS / FF (ps)
     - not timed
     - +133.6 / +2.3
   * - registers on ``clk``, SS / TT / FF (ps)
     - ideal
     - 325 to 443 / 251 to 351 / 207 to 297
   * - tiles' registers, SS (ps)
     - ideal
     - 346 to 383, mean 366 against 361
   * - SRAM clock pins, SS (ps)
     - ideal
     - 307 to 345, mean 332
   * - worst clock pin slew, SS / TT / FF (ps)
     - ideal
     - 55.0 / 39.6 / 32.5
   * - clock tree buffers, delay cells for hold
     - none
     - 467, 5,001
   * - router markers, antenna violations
     - not routed
     - 0, 0
   * - standard cells (um2), count
     - 4,949, 33,017
     - 5,295, 34,749

Timing is from our own reports (``final_report.tcl``), with the SPEF of the router's extraction,
5% derates and the sign-off case analysis of each mode. The clock figures are late rising arrivals from
``clock_report.tcl``, one corner a session. Stage times on four threads and pinned cores: placement
23 s, clock trees 13 s, global route with repairs 20 s, detailed route with repairs 26 s, fill 4 s,
GDS merge 29 s. The detailed route peaked at 2.1 GB.

Hold repaired to 10 ps
----------------------

The routed top above met hold at FF by 2.3 ps, and flat timing read the same path, a scan hop into
``u_rd_mgr.rdata_p[43]``. Eleven ends lay under 10 ps, while the SRAM paths rest on typical views. From
e205a9e the route stage repairs hold on the extracted wires to 10 ps instead of 2, and it reads the SDC
only after a first extraction, so that the port budgets count from the same reference register as
sign-off's. Before the repair the detailed route left hold at -7.4 ps. The repair took 477 ends and
inserted 3,429 delay cells (1,799 for the 66 ends at a margin of 2 ps), and 6,635 delay cells remain in
all. The route and repair stage still takes 26 s.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure, routed and extracted
     - hold to 2 ps (e825a00)
     - hold to 10 ps (e205a9e)
   * - WNS setup, func / shift, SS (ps)
     - +60.2 / +133.6
     - +46.1 / +92.2
   * - WNS hold, func and shift, FF (ps)
     - +2.3
     - +12.1
   * - delay cells for hold
     - 5,001
     - 6,635
   * - standard cells, count
     - 34,749
     - 36,381
   * - registers on ``clk``, SS (ps)
     - 325 to 443
     - 325 to 443
   * - router markers, antenna violations
     - 0, 0
     - 0, 0

Where the delay cells sit, followed from each cell through any further delay cells to the pins it
drives (e205a9e):

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - first pin after the chain of delay cells
     - cells
   * - scan input (SI) of a flop, the chain hops
     - 2,772
   * - data input of a flop
     - 1,555
   * - other logic
     - 893
   * - output port (budget of 0 ps for hold)
     - 609
   * - tile pin
     - 511
   * - SRAM input
     - 283
   * - more than one kind
     - 12

Open
----

Every SRAM clock pin now leads the registers' mean, by 16 to 54 ps at SS, and 28 SRAM inputs take delay
cells (283 once hold is repaired to 10 ps). Of the 5,001 delay cells of the first routed top, the tree
stage added 1,473, the global route stage 60 and the repair on extracted wires the rest. The fakeram
SRAMs have no layout in the kit, so they stay empty cells in the GDS and are black boxes to the decks.
The kit's technology LEF has no antenna rules, so the antenna check can only pass. A check of the filled
layout by the router's checker reports one end-of-line marker of a VDD rail at the die edge by the notch
corner (267.17, 255.15), which the router's own count does not list.