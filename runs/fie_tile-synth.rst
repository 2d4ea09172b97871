First synthesis of the tile and the top
=======================================

Both levels were synthesized at commit 84ce44c with one script, at the slow corner (ASAP7 SS, 0.63 V,
100 C) and the functional constraints of each level, with LVT and RVT cells. Every RTL register keeps its
name and polarity, so these counts hold the registers that a free synthesis would merge (about 5% more
cells). The top reads ``fie_tile`` as a black box timed by the placed tile's slow view, and the SRAM views
last.

Result
------

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - cell area (um2)
     - LVT
     - RVT
     - SLVT
     - time
   * - ``fie_tile``
     - 9,880
     - 2,557
     - 1,589
     - 1,062 (10.7%)
     - 8,818
     - 0
     - 1.9 s
   * - ``mocoa_fie``
     - 14,880 and 30 blocks
     - 6,085
     - 43,047 with blocks
     - 551 (3.7%)
     - 14,329
     - 0
     - 1.9 s

The tile holds its 32 clock gates (ICGx2, one per store entry) as written, and every flop is a DFFHQN,
which the layout swaps for its SDFH twin. The tile's 2,557 registers are the 1,472 store bits, 300 input
register bits, the scaler and blender pipelines and the drain control.

What it decided
---------------

The tile is 45% of the 22,000 cells that the plan estimated, so its outline was derived anew from this
area (``runs/fie_tile-floorplan.rst``), and the top floorplan was rebuilt on the smaller tile. At 16 tiles
the whole design is about 173,000 cells against the planned 366,000, which leaves the tile count at 16.

No SLVT cell was needed: the tile's worst path by the synthesis estimate is the 9 x 9 motion product of
the scaler, within the clock once placed (``runs/fie_tile-placed.rst``).

Not checked here
----------------

The counts rest on the RTL of that commit. The tile RTL changed twice while the flow was written (9,664
cells at the first draft), and the outline check of the flow fails if the area moves the utilization
out of its band.
