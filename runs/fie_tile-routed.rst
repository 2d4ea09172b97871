Tile clock tree and routing
===========================

The placed tile now goes on to a clock tree, global and detailed routing, fill and a GDS, and the views
for the top are written from the routed tile. Every stage writes its database and DEF, and the whole
flow from floorplan to views takes about 35 s on four cores.

Clock tree
----------

The clock pin sits at the middle of the south edge, under column 16, so the longest branch runs half
the tile's width and its full height (about 32 + 48 um). The tree has 2,565 sinks: the 2,557 scan
flops, 1,472 of them behind the 32 store clock gates, and the 8 lockup latches. It is built from LVT
buffers (BUFx4 to BUFx12f, BUFx12f at the root) on M4 to M6, with the estimate taken on M5. The skew is
bounded at 20 ps, well inside the 47 ps (5% of the period) that sign-off allows registers on port paths
off the mean, and the slew aim is 40 ps at SS.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, routed and extracted)
     - SS
     - TT
     - FF
   * - mean clock arrival at the registers (insertion delay)
     - 130 ps
     - 95 ps
     - 76 ps
   * - skew between registers
     - 9.5 ps
     -
     -
   * - port registers off the mean (at most 47 ps)
     - 4.2 ps
     - 4.0 ps
     - 4.2 ps
   * - worst slew at a register clock pin (at most 60 ps at TT)
     -
     - 28.7 ps
     -

The tree has 150 buffers in four levels and 6,199 um of wire. Our own report, one corner a session
(``make clock-fie_tile``), also reads the clock gates' inputs, which sign-off leaves out. The worst of
them is 40.3 ps at TT, on the clock pin of a store clock gate. The views give the top the insertion
delay as the clock tree path of clk, 106 to 160 ps at SS over the range of input slews.

After the tree the constraints are read again with the tree built, so every port delay counts from the
register at the mean clock arrival. Setup and hold are then repaired with the slow, typical and fast
corners loaded. scan_en is left free, so its buffer tree and the enables behind it are timed as the
tester switches it, which cost 7 delay cells. The chain hops are held either way, since a scan input
keeps its hold check whatever scan_en is, and the tile's closest hold path is such a hop.

Hold repair
-----------

Every input register has to hold its data past a pin whose -min budget is 0 ps, against a clock that
reaches it up to 12 ps after the mean. At FF that is about 30 ps to find on each of the 300 broadcast
inputs, and about 45 ps at SS. In the first tree run, with the platform's cells alone, the repair took 896
buffers for 321 ends. We freed the kit's delay cells (HB1 to HB4), which the platform bars with the other
fractional drives, and the same repair took 317 cells, 1.7% of the area instead of 3.9%.

The flow repairs hold to 12 ps on its own estimates. Sign-off, after extraction, read 4.0 ps at FF with a
margin of 8 ps, so the margin went up to 12 ps and sign-off now reads 11.0 ps. That leaves room for the
4 to 6 ps by which flat timing at the top reads hold inside a block worse.

Routing
-------

Signals route on M2 to M6 (pins on M5, grid on M1, M2, M5 and M6), the tree on M4 to M6. The first run,
placed at a density of 0.70 with the stock reserve of a quarter of every layer, left 28 gcell edges over
their reduced capacity, most of them in a spot over the depth columns at the top of the store bands that
asked for 112% of what detailed routing can fill. Detailed routing closed it anyway, but a route with
overflow is not one we hand on. Routability-driven placement at a density of 0.55 spread that logic. A
reserve of 0.15 in place of 0.25, which had still left one edge at a density of 0.60, gives a route with
none.

.. list-table::
   :header-rows: 1

   * - run
     - placed WNS
     - overflow (edges)
     - busiest gcells
     - global wire
     - routed wire
     - router violations
   * - density 0.70, reserve 0.25
     - +35.0 ps
     - 28
     - 112%
     - 98,974 um
     - 75,036 um
     - 0
   * - density 0.55 routability-driven, reserve 0.15
     - +36.8 ps
     - 0
     - 94%
     - 95,869 um
     - 71,619 um
     - 0

The global route stops the flow where it runs out of tracks, and the repair on its estimates is followed
by an incremental route. The kit's LEF has no antenna rules, so the antenna check finds nothing by
construction. 11,595 decap and filler cells fill the rows, in the threshold flavour of their neighbours.
The router's own check then finds no violation.

Inputs that reach logic rather than a register get a buffer beside their pin at placement. Sign-off had
failed bc_last, which the input register ANDs with bc_valid before its flop, and the same rule buffers
bc_valid and scan_en.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - routed
   * - setup WNS at SS (sign-off for the routed tile)
     - +36.8 ps, ideal clock
     - +25.6 ps, TNS 0
   * - hold WNS at FF (sign-off)
     - not timed
     - +11.0 ps (+34.1 ps at SS)
   * - cells (without fill and taps)
     - 10,399
     - 11,249
   * - cell area with taps
     - 1,851 um2, 60.6% of the core
     - 1,939 um2, 63.5%
   * - SLVT cells
     - 517 (5.0%)
     - 509 (4.5%)

The routed tile's 88 um2 over the placed one are the tree (29 um2), the 638 hold cells (50 um2) and the
repair. The routed tile keeps every register in its slice, every pin on its edge and all eight chains
intact (``make check-fie_tile-routed``), and the routed netlist is proved equal to the RTL with scan_en
held at 0 (``make equivalence-fie_tile-routed``, 9 s).

.. image:: fie_tile-routed.png

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - memory (MB)
   * - floorplan, scan flops, slices, grid
     - 1.7
     - 230
   * - placement with chains and repair
     - 4.8
     - 445
   * - clock tree and repair at three corners
     - 8.2
     - 1,059
   * - global route and repair
     - 4.5
     - 772
   * - detailed route
     - 2.1
     - 417
   * - fill, netlist and SPEF
     - 1.0
     - 311
   * - GDS
     - 2.8
     - 454
   * - views at SS, TT, FF
     - 6.1
     - 391

Every stage ran on four pinned cores with four threads.

Open
----

The static drop is 0.46% on VDD and 0.43% on VSS against the tile's 0.5%, with the feed points taken
where the top's M7 straps would cross the tile's M6 straps. With the feed points moved by half the top's
strap pitch the drop read the same, so it is set by the rails and straps around the worst cell, a clock
leaf buffer, and not by where the top feeds the tile. Routed utilization is 63.5% against the 58% that sized the outline, and the floorplan check judges
utilization on the placed tile only.
