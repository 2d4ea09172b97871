Top floorplan from the first tile views
=======================================

This run placed the sixteen tiles and fourteen SRAMs of ``mocoa_fie`` from the
tile's first abstract and timing view, on a netlist of the top RTL at commit
38f4693 (14,906 cells after synthesis). The tile came out at 65.016 x 48.87 um,
well under the 82.944 x 59.40 um that the specification (section Floorplan)
derived from the planned 22,000 cells.

Cause and fix
-------------

The outline stays the 684 x 300 um L with the notch from (342, 150), because the
SoC floorplan reserves it. The rows and columns are no longer fixed numbers. The
floorplan script reads the tile's size from its LEF and steps the tiles by the
size plus at most 12 um, rounded down to whole rows (0.27 um) and to whole sites
and M5 tracks (0.432 um). The four rows are centred in the height, so the channel
at the notch is shared by both legs. The west legs end at the memory block
(x = 192) and the southeast leg starts at the east corridor (x = 408).

Two details of the plan were changed.

* The window SRAMs have their pins on the west edge in R0. To make a pair face
  one pin channel, the west SRAM of each pair (the even one) is mirrored. Mirroring
  the east one would turn both pin edges away from the channel.
* The pin channels are 14.04 um wide instead of 4 um. Each one takes the hold
  buffers of 148 SRAM inputs, and rows narrower than about 14 um lose their taps
  and are dropped. The array is then 146.3 um wide and fills the memory block
  from x = 194.5 to 340.8.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - place (lower left, um) and orientation
   * - tile rows
     - y = 34.29, 95.04, 155.79, 216.54 (pitch 60.75)
   * - SW leg, tiles 0, 1 (lower) and 9, 8 (upper)
     - x = 49.680 and 126.576, R0
   * - SE leg, tiles 2 to 4 (lower) and 7 to 5 (upper)
     - x = 408.240, 485.136, 562.032, R0
   * - NW leg, tiles 10 to 12 (lower) and 15 to 13 (upper)
     - x = 49.680, 126.576, 203.472, R0
   * - window SRAMs, frame A and frame B rows
     - y = 99.36 and 54.00
   * - window pairs 0, 1, 2 (even MY, odd R0)
     - x = 194.508 / 225.234, 243.918 / 274.698, 293.328 / 324.108
   * - output SRAMs 0 and 1
     - x = 373.626, y = 34.56 and 84.24, R0
   * - channels between tiles
     - 11.88 um in both directions
   * - pins
     - 610 south (608 AXI, ``clk``, ``rst_n``) between x = 194 and 406,
       115 west, none elsewhere
   * - standard cells after placement
     - 3,109 um2 in 85,682 um2 of rows (3.6%)

The floorplan check reported::

   widest tile channel 11.880 um
   pins: 610 south, 115 west, 0 elsewhere
   floorplan targets met

With the case ``tests/cases/top_floorplan_faults.tcl`` applied to the same
layout, it failed as it should::

   FAIL g_tile\[0\].u_tile: channel to the east is 14.180 um
   FAIL u_window.g_pair\[0\].u_a_even.u_ram blocks the pin edge of u_window.g_pair\[0\].u_a_odd.u_ram
   FAIL pin frame_done at (500.000, 149.900) is on neither the south nor the west edge

Open
----

The L is now far larger than the logic needs. With this tile, a compact L of
about 600 x 255 um would keep the same rows, memory block
and corridors. The outline is an integration decision and was not changed.

The tile views came from the tile's placed database, not a routed one, and the
tile has no typical view yet. Its ``scan_out`` pins have no timing arcs, so the
flow's constraint check fails on ``scan_out[13:6]`` until the tile chains are
stitched before the views are written.
