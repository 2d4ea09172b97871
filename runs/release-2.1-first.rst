First release of 2.1 from a clean checkout
==========================================

This is the release run of 2.1 at commit 9413b7e. Its layouts and hand-off set were replaced at commit
2724cf9, which fixes two faults of its RTL (run records "Fixes of release 2.1" and "Release 2.1 from a
clean checkout"); the tile's layout and the top's up to detailed route are the same in both.

Release 2.1 is speed grade 2.0 with its logic brought back under the power of release 1.2.1 (specification,
section Release 2.1: power recovery of speed grade 2.0; run records "Power study of release 2.0" and "Layouts
of release 2.1"). The runs below were made in a fresh clone of commit 9413b7e beside the project's checkout,
with an empty build folder, an empty HOME and all environment cleared but PATH, FLOW_HOME and PDK_ROOT. CI ran
on a second fresh clone of the same commit beside it for its first 23 minutes. Every top figure rests on the
SRAMs' typical-only views and is an estimate.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release`` passed 19 of 19 steps in 89 min 37 s::

   == check-release-1.0.1 passed in 415 s
   == check-release-1.1 passed in 134 s
   == check-release-1.2 passed in 74 s
   == check-release-1.2.1 passed in 31 s
   == check-release-2.0 passed in 324 s
   == signoff-fie_tile-2.1 passed in 1292 s
   == signoff-mocoa_fie-2.1 passed in 2635 s
   == flat-timing-2.1 passed in 51 s
   == scan-flush-2.1 passed in 14 s
   == check-spares-2.1 passed in 5 s
   == check-clock-2.1 passed in 3 s
   == check-ir-sum-2.1 passed in 0 s
   == ir-sram-estimate-2.1 passed in 172 s
   == check-slvt-2.1 passed in 2 s
   == check-lef-pins-2.1 passed in 21 s
   == check-reset-x-2.1 passed in 1 s
   == power-benches passed in 6 s
   == power-units passed in 6 s
   == steady-power-compare passed in 191 s
   19 passed, 0 failed
   SIGNOFF PASS fie_tile-2.1: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mocoa_fie-2.1: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every run compared the project with the locked limits, bench and patches (lock: 2 of 2 items). The first five
steps rebuilt the layouts of releases 1.0.1, 1.1, 1.2, 1.2.1 and 2.0 equal to their committed sums, each fault
case failing; the sums of 2.0 (``eco/release-2.0.sha256``) were taken from the development build, whose
layouts equal those of the release run of 2.0. Both runs of 2.1 met their goals (period 0.833 ns, 582.05
Mpixel/s, the tile's 2.545 mW against 3.5 and the top's own cells' 22.56 mW against 27.0) and equal the
figures recorded in ``runs/signoff.csv``. The layouts of 2.1 equal those of the development build: the tile's
``10_fill.def`` and the top's ``final.def`` have the SHA-256 ``c0ed0c9b...`` and ``841da235...``. Mutants:
tile 30 of 30 and 20 of 20; top 29 of 30 and 19 of 20, the survivors a branch's reset value of a ``present``
bit, which no tile reads while ``valid`` is 0, and the store's ``drain_index == 4'(k)`` stuck at 1, reasoned
equivalent since release 1.0.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.2.1
     - release 2.0
     - release 2.1
   * - logic at TT on the workload: sixteen tiles, top's own cells, sum
     - 63.2, 23.8, 87.0 mW
     - 71.5, 26.1, 97.6 mW
     - 40.7, 22.6, 63.3 mW
   * - whole macro at TT
     - 188.96 mW
     - 204.94 mW
     - 170.56 mW
   * - tile, setup SS and hold FF; shift setup
     - +24.2 ps, +11.0 ps
     - +18.7 ps, +11.2 ps; +1,854 ps
     - +12.3 ps, +11.5 ps; +1,861 ps
   * - top, func setup SS and hold FF; shift
     - +32.4 ps, +11.9 ps; +102.4 ps
     - +7.1 ps, +11.2 ps; +78.3 ps
     - +2.2 ps, +10.6 ps; +108.2 ps
   * - flat timing, func and shift (setup SS, hold FF)
     - +13.0, +11.7; +99.2, +11.7 ps
     - +6.1, +11.8; +80.5, +11.8 ps
     - +1.1, +9.8; +105.4, +9.8 ps
   * - SLVT share, tile, top, macro
     - 4.5%, 11.1%, 5.5%
     - 7.7%, 17.3%, 9.2%
     - 8.0%, 11.6%, 8.5%
   * - IR drop, tile; top; summed (VDD, VSS)
     - 0.46, 0.43; 2.23, 2.23; 2.70, 2.66%
     - 0.28, 0.30; 2.30, 1.86; 2.58, 2.16%
     - 0.19, 0.29; 2.29, 1.86; 2.48, 2.15%
   * - logic over the steady window, own measure
     - 95.8 mW
     - 108.4 mW
     - 70.9 mW

The own checks of 2.1 in the run: flat timing as above with its fault case failing; scan flush of every chain
with no mismatch; spares (tile 160, 19.7 um; top 570 in 38 clusters, 36.9 um; REVISION pairs of 0x0002_0100);
clock targets (tile skew 13.0 ps, insertion 153.8 ps; top skew off the ports 57.0 ps, tiles within 35.5 ps,
SRAM lead 15.4 to 78.7 ps, listed within the figures of 2.0) with every fault case failing; summed IR; the SRAM
IR estimate; SLVT; LEF pins equal to 2.0's (727 pins, 824 shapes); reset check; error runs and their RTL
faults; unit benches, 17 runs and 9 fault cases; and the steady window, 2.1 at 70.9 mW against 1.2.1's
95.8 mW, with 2.0 (108.4 mW) failing as it must.

Hand-off
--------

``make handoff`` at the same commit, in the same clone after the sign-off, passed in 397 s: 23 files, the
manifest ready for hand-off with commit 9413b7e, a clean working tree and both runs as release runs (40 of
40 and 34 of 34 signed-off files unchanged); read-back 15 of 15 (725 signal pins agreeing in the netlist,
the LEF and the three Liberty views); the fault case failed 12 of its 15 checks, as every damage must. The
clock latencies at the registers, from the edge at the driving cell in front of each pin (``handoff clock``
lines):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``, mean (early, late); 2.0's mean
     - ``pclk``, mean (early, late); 2.0's mean
   * - SS
     - 366.9 ps (340.4, 393.5); 396.7 ps
     - 189.7 ps (175.5, 204.0); 197.6 ps
   * - TT
     - 283.7 ps (263.6, 303.8); 306.6 ps
     - 142.6 ps (132.1, 153.0); 149.6 ps
   * - FF
     - 236.1 ps (219.6, 252.6); 254.9 ps
     - 115.8 ps (107.6, 124.0); 122.5 ps

CI
--

``make ci`` on a fresh clone of 9413b7e with an empty HOME: 32 of 32 steps in 22 min 57 s, its four lanes
each 20 to 23 minutes, while the release run rebuilt the older layouts and signed off the tile.
