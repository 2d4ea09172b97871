Release 2.1 from a clean checkout
=================================

Release 2.1 is speed grade 2.0 with its logic brought back under the power of release 1.2.1, with the AXI4
valids held low in reset and no assertion firing in scan shift (specification, section Release 2.1: power
recovery of speed grade 2.0; run records "Layouts of release 2.1" and "Fixes of release 2.1"). The runs
below were made in a fresh clone of commit 2724cf9 beside the project's checkout, with an empty build
folder, an empty HOME and all environment cleared but PATH, FLOW_HOME and PDK_ROOT. CI ran on a second
fresh clone of the same commit beside it for its first 27 minutes, and on a clone of the
later commit 2afc7a0 beside the hand-off. Every top figure rests on the SRAMs'
typical-only views and is an estimate. The first release run of 2.1, at 9413b7e, is in run record "First
release of 2.1 from a clean checkout".

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release`` passed 20 of 20 steps in 115 min 7 s::

   == check-release-1.0.1 passed in 187 s
   == check-release-1.1 passed in 107 s
   == check-release-1.2 passed in 188 s
   == check-release-1.2.1 passed in 68 s
   == check-release-2.0 passed in 262 s
   == signoff-fie_tile-2.1 passed in 1997 s
   == check-fie_tile-routed-2.1 passed in 6 s
   == signoff-mocoa_fie-2.1 passed in 3310 s
   == flat-timing-2.1 passed in 96 s
   == scan-flush-2.1 passed in 28 s
   == check-spares-2.1 passed in 11 s
   == check-clock-2.1 passed in 7 s
   == check-ir-sum-2.1 passed in 1 s
   == ir-sram-estimate-2.1 passed in 184 s
   == check-slvt-2.1 passed in 4 s
   == check-lef-pins-2.1 passed in 35 s
   == check-reset-x-2.1 passed in 2 s
   == power-benches passed in 16 s
   == power-units passed in 10 s
   == steady-power-compare 70.9STEP
   SIGNOFF PASS fie_tile-2.1: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mocoa_fie-2.1: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every run compared the project with the locked limits, bench and patches (lock: 2 of 2 items). The first five
steps rebuilt the layouts of releases 1.0.1, 1.1, 1.2, 1.2.1 and 2.0 equal to their committed sums, each fault
case failing. The tile of 2.1 is that of 9413b7e (``10_fill.def`` c0ed0c9b...); the top's route stage equals
that of 9413b7e, and its final layout, after the ECO stage, equals the development build's (``final.def``
bc65e008...). Both runs met their goals (period 0.833 ns, 582.05 Mpixel/s, the tile's 2.545 mW against 3.5
and the top's own cells' 22.56 mW against 27.0) and equal the figures recorded in ``runs/signoff.csv``.
Mutants: tile 30 of 30 and 20 of 20; top 29 of 30 and 19 of 20, the survivors those of 9413b7e (a branch's
reset value of a ``control`` bit and the store's ``drain_index == 4'(k)`` stuck at 1), reasoned equivalent.
The gate-level runs passed 22 of 22 (tile) and 24 of 24 (top), the new combined test on both netlists among them.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 2.0
     - 2.1 at 9413b7e
     - 2.1 at 2724cf9
   * - logic at TT on the workload: sixteen tiles, top's own cells, sum
     - 71.5, 26.1, 97.6 mW
     - 40.7, 22.6, 63.3 mW
     - 40.7, 22.6, 63.3 mW
   * - whole macro at TT
     - 204.94 mW
     - 170.56 mW
     - 170.56 mW
   * - tile, setup SS and hold FF; shift setup
     - +18.7 ps, +11.2 ps; +1,854 ps
     - +12.3 ps, +11.5 ps; +1,861 ps
     - +12.3 ps, +11.5 ps; +1,861 ps
   * - top, func setup SS and hold FF; shift
     - +7.1 ps, +11.2 ps; +78.3 ps
     - +2.2 ps, +10.6 ps; +108.2 ps
     - +2.2 ps, +10.6 ps
   * - flat timing, func and shift (setup SS, hold FF)
     - +6.1, +11.8; +80.5, +11.8 ps
     - +1.1, +9.8; +105.4, +9.8 ps
     - +1.1, +9.8; +105.4, +9.8 ps
   * - ``rst_n`` to the three valids at SS (bound 363 ps)
     - no such path
     - no such path
     - 110.5 to 112.1 ps
   * - slice registers of the routed tile in their slices
     - not run
     - not run
     - 1,760 of 1,760
   * - SLVT share, tile, top, macro
     - 7.7%, 17.3%, 9.2%
     - 8.0%, 11.6%, 8.5%
     - 8.0%, 11.6%, 8.5%
   * - IR drop, tile; top; summed (VDD, VSS)
     - 0.28, 0.30; 2.30, 1.86; 2.58, 2.16%
     - 0.19, 0.29; 2.29, 1.86; 2.48, 2.15%
     - 0.19, 0.29; 2.29, 1.86; 2.48, 2.15%
   * - logic over the steady window, own measure
     - 108.4 mW
     - 70.9 mW
     - 70.9

The own checks of 2.1 in the run: the routed slice, scan and chain check of the tile (1,760 of 1,760 slice
registers); flat timing as above with its fault case failing; scan flush of every chain with no mismatch;
spares (tile 160, top 570 in 38 clusters); clock targets as in 9413b7e (skew off the ports 57.0 ps, tiles within
35.5 ps, SRAM lead listed) with every fault case failing; summed IR; the SRAM IR estimate (VDD 2.29%, VSS
1.86% with the Liberty and specification SRAM powers); SLVT; LEF pins equal to 2.0's; reset check; error runs
and their RTL faults; unit benches; and the steady window.

Hand-off
--------

``make handoff`` at the same commit, in the same clone after the sign-off, failed in 641 s. The manifest was
ready (23 files, commit 2724cf9, a clean working tree, both runs as release runs, 40 of 40 and 34 of 34
signed-off files unchanged) and the clock latencies equal those of 9413b7e (``clk`` 366.9, 283.7 and 236.1 ps
at SS, TT and FF; ``pclk`` 189.7, 142.6 and 115.8 ps), but the read-back failed 3 of its 15 checks::

   FAIL slack func slow: axi_arvalid setup slack is 176.019257 ps with the handed-off constraints and 154.527100 ps with the project's
   FAIL slack func slow: axi_awvalid setup slack is 168.301758 ps with the handed-off constraints and 156.065292 ps with the project's
   FAIL slack func slow: rst_n setup slack is 297.059357 ps with the handed-off constraints and 154.527145 ps with the project's

(``rst_n`` also at TT and FF). The stand-alone constraints that ``flow/mocoa_fie/handoff_sdc.tcl`` writes do
not carry the bound from ``rst_n`` to the three valids as ``constraints/2.1`` does, so the set of this run is not
for hand-off. The mend and the set of 2.1 are in run record "Hand-off of release 2.1".

CI
--

``make ci`` on a fresh clone of 2724cf9 with an empty HOME: 35 of 36 steps in 26 min 47 s, beside the release
run. ``early-mocoa_fie-2.1`` failed: it read the placed top, which is laid out from the sources without the
fixes, and the constraints' bound from ``rst_n`` to the three valids matched no path there (1 of 19
exceptions). Commit 5ac01ca points the early check of a top with an ECO stage at its finished layout, where it
passes; it changes no layout and no sign-off run. A run of CI on a fresh clone of 2afc7a0 was started beside the hand-off and had
not ended when these records were written; CI of the landing runs on the final commit.
