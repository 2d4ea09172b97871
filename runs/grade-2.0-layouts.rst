Layouts of speed grade 2.0
==========================

Both levels of speed grade 2.0 (specification, section Speed grade 2.0 at 1.2 GHz) are laid out anew at
833 ps by the flows of the releases, with the settings of 2.0, and signed off in development runs, without
the release bars. Figures are from the development build at commit d544fec. Every top figure rests on the
SRAMs' typical-only views and is an estimate. Release 2.0 was not made yet at this
commit; its release run followed at 9b4d90f on the same layouts (run record "Release 2.0 from a clean
checkout"). Two clock targets of the top stand open (below).

.. image:: grade-2.0-top-routed.png

The routed top of 2.0, with the tiles in place of their abstracts.

.. image:: grade-2.0-tile-routed.png

The routed tile of 2.0, with its M5 straps on every second slice column.

Sign-off
--------

``make signoff-fie_tile-2.0`` and ``make signoff-mocoa_fie-2.0`` (with ``--record``) ended in::

   SIGNOFF PASS fie_tile-2.0: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mocoa_fie-2.0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs met their goals: ``period_ns`` 0.833 and 582.05 Mpixel/s at 528 cycles a region. The top's run
took the tile's pass for its levels check.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - 2.0
     - 1.2.1 (tile of 1.2)
     - limit
   * - tile setup at SS, hold at FF
     - +18.7 ps, +11.2 ps
     - +24.2 ps, +11.0 ps
     - 0 ps
   * - top setup at SS, hold at FF, func
     - +7.1 ps, +11.2 ps
     - +32.4 ps, +11.9 ps
     - 0 ps
   * - top setup at SS, shift
     - +78.3 ps
     - +102.4 ps
     - 0 ps
   * - clock slew at TT, tile and top
     - 27.7 ps, 41.3 ps
     - 28.7 ps, 56.5 ps
     - 60 ps
   * - power at TT on the workload, tile and top
     - 4.47 mW, 204.9 mW
     - 3.95 mW, 189.0 mW
     -
   * - static IR drop, tile (VDD, VSS)
     - 0.28%, 0.30%
     - 0.46%, 0.43%
     - 0.5%
   * - static IR drop, top (VDD, VSS)
     - 2.30%, 1.86%
     - 2.23%, 2.23%
     - 2.5%
   * - synthesized cells, tile and top
     - 10,176, 15,546
     - 9,880, 15,361
     - 44,000, 28,000

The worst setup path of the tile runs from ``phase_complement_q[3]`` into the blender's product
``u_blend.product_a_q[2][15]``, and of the top from the lockup latch at the end of a chain of tile 9 to
``scan_in`` of tile 10, a hop between tiles side by side that takes the half period behind the falling
edge. The worst hold ends are a store hop inside the tile (``g_entry[5]`` to ``g_entry[11]``) and the
``scan_in[5]`` port into the register file at the top. In shift mode the closest path is the 833 ps
bound on ``presetn``.

Power by part
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - part, at TT on the workload
     - 2.0
     - 1.2.1
     - ratio
   * - sixteen tiles
     - 71.5 mW
     - 63.2 mW
     - 1.13
   * - SRAMs (the requirement's figures and their views)
     - 107.3 mW
     - 102.0 mW
     - 1.05
   * - the top's own cells
     - 26.1 mW
     - 23.8 mW
     - 1.10
   * - whole macro
     - 204.9 mW
     - 189.0 mW
     - 1.08

The logic's power grows with the clock, 943 / 833 = 1.13, and the top's own a little less, since its
leakage does not. The SRAMs' part holds the requirement's fixed figures. The tiles and SRAMs are the
sign-off run's macro power; the top's own cells are the rest.

IR drop
-------

The tile's drop fell from 0.46% to 0.28% (VDD) and 0.30% (VSS) with the denser M5 straps, as the grid study
at placement foresaw (run record "Feasibility of speed grade 2.0 at placement"). The top's grid is unchanged.
Summed over both levels (``make check-ir-sum-2.0``) the drop is 2.58% on VDD and 2.16% on VSS, against 3%.
With each SRAM counted once, at the requirement's figure alone (``make ir-sram-estimate-2.0``), the top
reads 1.74% and 1.55%. Its worst points are the window SRAMs of pair 1 and 2 (VDD at
``u_window.g_pair[1].u_b_even``, 196.98, 38.45 um; VSS at ``u_window.g_pair[2].u_b_even``), and, with the
SRAMs counted once, a filler at 313.2, 61.3 um and a slew buffer at 147.5, 71.8 um.

Cells and thresholds
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - level
     - routed cells
     - SLVT
     - spares
   * - tile
     - 11,812
     - 911 (7.7%)
     - 160 (1.35%), 8 clusters
   * - top
     - 35,155
     - 6,088 (17.3%)
     - 600 (1.71%), 40 clusters
   * - macro, each tile sixteen times
     - 224,147
     - 20,664 (9.2%)
     -

Synthesis used LVT and RVT cells alone; every SLVT cell comes from the repairs (``make check-slvt-2.0``).
The farthest register lies 19.4 um from a spare flop in the tile and 37.1 um at the top, against 42 um, and
the spares of a cluster lie within 3.0 and 5.5 um of its flops (``make check-spares-2.0``).

Paths by cause after the fixes
------------------------------

``make grade-paths`` sorts the 200 worst setup paths of the clocked databases of 2.0 as the study did:

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 16 14

   * - database
     - logic depth
     - SRAM access
     - long wire
     - port budget
     - clock
   * - tile, clocked
     - 127, +13.9 ps
     - 0
     - 0
     - 42, +5.4 ps
     - 31, +27.4 ps
   * - top, clocked
     - 1, +82.1 ps
     - 0
     - 45, -1.6 ps
     - 152, +9.6 ps
     - 2, +37.8 ps

The port-budget class of the top, which missed by 20.9 ps in the study, now meets its budgets at the tree
stage, since the chains of the top start and end in retiming flops. The one long wire that reads -1.6 ps on
placement estimates meets timing after the repairs of the global-route stage, which time the routed wires.

Clock tree
----------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - target (``scripts/clock_targets-2.0.tcl``)
     - limit
     - measured at SS
   * - tile skew, insertion delay
     - 25 ps, 160 ps
     - 11.0 ps, 151.0 ps
   * - top mean latency
     - 430 ps
     - 423.2 ps
   * - port registers against the mean
     - within 41.7 ps
     - inputs -26.5 to +9.4 ps, outputs -26.5 to +27.7 ps
   * - tiles' registers against the top's mean, spread
     - 30 ps, 50 ps
     - -6.4 ps, 45.0 ps
   * - skew of the registers off the ports
     - 70 ps
     - 75.1 ps, missed (listed)
   * - lead of the SRAM clock pins
     - 0 to 60 ps
     - -0.4 to 80.8 ps, missed (listed)

The top has 490 tree buffers and 2,573 hold delay cells (3,156 in release 1.0.1). The two misses are open.
The tree builder leaves a few dozen registers, the broadcast's S2 branch registers and retiming flops of the
tile chains among them, up to 35 ps after the bulk, and the SRAMs' clock buffers, fed from nets of the tree
within 40 um, spread over 81 ps around their aim of 50 ps. Three attempts on the skew, made on an earlier
layout of 2.0 that read 56.4 ps, were dropped: a skew bound of 20 ps for the tree builder (its own estimate
already met 20 ps, and the layout did not change), a reach of 80 um for the feed of tiles and SRAMs (skew
70.3 ps, output registers at +56.3 ps) and leaf clusters of 30 um (skew 98.8 ps). The layout of the top at 833 ps moves by 20 to 40 ps
in mean latency and skew with small changes of its netlist, so each fix was judged on a full routed run.
Three attempts on the SRAM lead were dropped too: the reach of 80 um above (leads 27.4 to 83.2 ps), and a
step after the feed on the routed wires that put a buffer before each SRAM that led by too much and moved
each one that lagged a level up the tree, with a window of 5 to 55 ps (9 SRAMs moved, every lead inside, but
setup -27.8 ps and the tiles 59.3 ps apart) and of 0 to 60 ps (7 moved, setup -29.7 ps). Both misses are
listed in the targets file, where the check prints them as MISS and fails on a listed target that is met.

Other own checks
----------------

All of them ran on the layouts above, and each fault case failed as it must.

* Clock targets (``make check-clock-2.0``): every target met but the two listed misses.
* Flat timing (``make flat-timing-2.0``): func +6.1 ps at SS and +11.8 ps at FF, shift +80.5 ps and
  +11.8 ps.
* Scan flush (``make scan-flush-2.0``): 6,180 of 6,180 scan flops on the chains, 80 spare flops left out,
  chains 0 to 3 of 1,147 flops and chain 4 of 1,144, with the retiming flops, chain 5 of 458, and the tile
  chains of 5,133 and 5,117.
* The top's LEF pins equal those of release 1.2.1 (``make check-lef-pins-2.0``): 727 pins, 824 shapes.
* Reset check and the error runs of 1.2.1 on the RTL of 2.0 (``make check-reset-x-2.0``,
  ``make grade-benches``).
* The released layouts of 1.0.1 and 1.2.1 rebuild equal to their sums (``make check-release-1.0.1``,
  ``make check-release-1.2.1``).

Not checked
-----------

The runs used no release bars, and no hand-off set was built from them, since ``make handoff-2.0`` takes
only runs under the bars; both came later from a clean checkout (run record "Speed grade 2.0 from a clean
checkout"). The SRAMs are the kit's abstracts, so their timing, power and layout are estimates, as in
every release.
