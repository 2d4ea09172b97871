Feasibility of speed grade 2.0 at placement
===========================================

Before any routing, both levels were synthesized at 833 ps from the sources of release 1.2.1 and placed by
the released flows, the tile taken through its clock tree, and the top placed and clocked against views of
that clocked tile (``make place-mocoa_fie-study cts-mocoa_fie-study``, ``flow/grade.mk``). Views of a placed
tile with ideal clocks read the top's tile-pin paths too kindly, so the top's study uses views written
from the tile after its tree, on estimated wires (``make views-cts-fie_tile-2.0``). Figures are from the
development build at commit b1c6dac. The top's figures rest on the SRAMs' typical-only views and are
estimates.

Paths by cause
--------------

``flow/common/path_classes.tcl`` takes the 200 worst setup paths of a database at SS, with scan flops,
clock gates, the 5% derates and 28 ps of uncertainty in, in functional mode (``scan_en`` low), and puts each
in the first class that fits it: port budget (a port of the level at either end), SRAM access (through an
SRAM), clock (the capture clock over 25 ps before the launch clock), long wire (buffers, inverters and
nets take half the data path or more) and logic depth (the rest). ``make study-paths`` writes one CSV a
database under ``build/2.0/study/paths``.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 16 14

   * - database
     - logic depth
     - SRAM access
     - long wire
     - port budget
     - clock
   * - tile, placed
     - 158, +14.3 ps
     - 0
     - 0
     - 42, +29.9 ps
     - 0
   * - tile, clocked
     - 113, +24.2 ps
     - 0
     - 0
     - 56, +13.7 ps
     - 31, +43.7 ps
   * - top, placed
     - 35, +48.5 ps
     - 0
     - 80, +69.0 ps
     - 85, +26.1 ps
     - 0
   * - top, clocked
     - 26, +61.4 ps
     - 5, +56.7 ps
     - 33, +49.0 ps
     - 123, -20.9 ps
     - 13, +44.5 ps

Each cell gives the count and the worst slack. Every class meets timing but one: the port budgets of the
clocked top. Its worst paths are the ends of the top's scan chains (``pixel_data_q[498]`` to
``scan_out[4]`` at -20.9 ps, chains 0 and 2 at -9.3 and -10.7 ps, ``scan_in[2]`` to ``[4]`` at -4.1 to
-10.7 ps), seven to nine buffers of wire inside the 470 ps budget of the tester ports, and ``axi_awready``
into the write address registers (-11.3 ps, four gates and four buffers inside the 281 ps that the AXI
budget leaves). These were +110 ps better at 943 ps, since the budgets stay absolute.

The tile met its budgets by cell choice alone: the repairs swapped 2,140 cells to LVT and SLVT at the tree
stage, and the tile's worst paths are its pixel outputs (+13.7 ps in the budget of 160 ps) and the
scaler's products (+14.3 ps). The tile's clock class is the store's clock gates, whose clock pins lie
60 ps ahead of the flops that enable them, as every gate does. No path of either level needed a change of
the RTL, so ``BCAST_STAGES`` stays 2.

Fixes for the layouts of 2.0
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - class
     - fix
   * - port budget, top
     - Each of the top's chains on ``clk`` ends in a retiming flop beside its ``scan_out`` port and starts
       with one halfway from its ``scan_in`` port (``flow/mocoa_fie/settings-2.0.tcl``), so the last and
       first flops of a chain get a whole cycle. The AXI input paths into the write address registers are
       left to the repairs, which time the routed wires after global routing. The routed top of 2.0 meets
       both (run record "Layouts of speed grade 2.0").
   * - port budget, tile
     - The tile keeps 160 ps for ``px_data``; at 833 ps the repair took away the port buffers of
       ``bc_valid`` and ``bc_last``, which sign-off asks for, so in 2.0 each port buffer is kept and starts
       as a BUFx6f (``flow/fie_tile/settings-2.0.tcl``).
   * - logic depth, long wire, SRAM access
     - None: the repairs' choice of LVT and SLVT cells meets them.
   * - clock
     - None: clock gates by their nature.

Power and IR drop
-----------------

Power grows with the clock, by 943 / 833 = 1.13. Scaled so from release 1.2.1, the tile's drop of 0.46%
would reach 0.52% against its 0.5%, and the summed drop 2.97% against 3%, so the tile's grid was changed
before routing: an M5 strap on every second slice column instead of every third. ``make study-grid``
places the tile of 2.0 once on each grid (at commit 2a2f449) and analyses both at the same power, from a fixed input activity
of 0.2 at SS rather than the workload, so that only the ratio counts:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - placed tile of 2.0
     - power
     - VDD
     - VSS
   * - grid of 1.2.1 (M5 every third column)
     - 22.3 mW
     - 2.32%
     - 2.62%
   * - grid of 2.0 (M5 every second column)
     - 22.0 mW
     - 1.52%
     - 1.69%

The denser grid takes the drop to 0.65 of what it was, which puts the scaled 0.52% at about 0.34%. The
top's grid is unchanged, so the SoC sees the same M9 straps and feed points. The routed figures are in
the run record "Layouts of speed grade 2.0".

Not checked
-----------

The study timed placement estimates, not routed wires, and took the path classes from one report each,
with a class rule of the project's own. The grid study's activity is not the workload's.
