Release 2.0 from a clean checkout
=================================

Release 2.0 is the speed grade of release 1.2.1 at a compute clock of 1.20 GHz (833 ps at SS), laid out
anew on all layers (specification, section Speed grade 2.0 at 1.2 GHz; run records "Feasibility of speed
grade 2.0 at placement" and "Layouts of speed grade 2.0"). The runs below were made in a fresh clone of
commit 9b4d90f beside the project's checkout, with an empty build folder, an empty HOME and all environment
cleared but PATH, FLOW_HOME and PDK_ROOT, one after the other on an otherwise idle machine. Every top figure
rests on the SRAMs' typical-only views and is an estimate.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release`` passed 31 of 31 steps in 110 min 15 s::

   == check-release-1.0.1 passed in 94 s
   == check-release-1.1 passed in 52 s
   == check-release-1.2 passed in 60 s
   == signoff-fie_tile-spares passed in 679 s
   == check-fie_tile-spares-routed passed in 1 s
   == scan-flush-fie_tile-spares passed in 3 s
   == signoff-mocoa_fie-metal passed in 2008 s
   == check-release-1.2.1 passed in 2 s
   == flat-timing-mocoa_fie-metal passed in 47 s
   == scan-flush-mocoa_fie-metal passed in 21 s
   == check-spares-metal passed in 6 s
   == check-clock-metal passed in 10 s
   == check-ir-sum-metal passed in 0 s
   == ir-sram-estimate-metal passed in 151 s
   == check-slvt-metal passed in 2 s
   == check-reset-x-metal passed in 0 s
   == sticky-benches passed in 6 s
   == metal-mocoa_fie passed in 48 s
   == metal-spare-timing-mocoa_fie passed in 5 s
   == signoff-fie_tile-2.0 passed in 1108 s
   == signoff-mocoa_fie-2.0 passed in 2045 s
   == flat-timing-2.0 passed in 59 s
   == scan-flush-2.0 passed in 16 s
   == check-spares-2.0 passed in 4 s
   == check-clock-2.0 passed in 4 s
   == check-ir-sum-2.0 passed in 1 s
   == ir-sram-estimate-2.0 passed in 151 s
   == check-slvt-2.0 passed in 2 s
   == check-lef-pins-2.0 passed in 22 s
   == check-reset-x-2.0 passed in 1 s
   == grade-benches passed in 7 s
   31 passed, 0 failed
   SIGNOFF PASS fie_tile-spares: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mocoa_fie-metal: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS fie_tile-2.0: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mocoa_fie-2.0: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every run compared the project with the locked limits, bench and patches (lock: 2 of 2 items), which the
earlier clean runs of 2.0, made in a clone without them, had left not applicable. The releases' steps
rebuilt releases 1.0.1, 1.1, 1.2 and 1.2.1 equal to their committed sums, each fault case failing, and
signed off the tile of 1.2 and the top of 1.2.1 again, with every own check of 1.2.1 and the metal fix's
rule check and mask comparison passing. The top's one surviving control mutant is the known one in the tile's store (``drain_index == 4`` stuck at
1), as in every run since release 1.0. The layouts of 2.0 equal those of the development build and of the
earlier clean runs: the tile's ``10_fill.def`` and the top's ``final.def`` have the SHA-256 ``f4876bd4...``
and ``6e6ba4c4...``.

Sign-off's figures of 2.0, release run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``fie_tile-2.0``
     - ``mocoa_fie-2.0``
   * - verdict under the release bars
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
   * - goals
     - ``period_ns`` 0.833, 582.05 Mpixel/s
     - ``period_ns`` 0.833, 582.05 Mpixel/s, 528 cycles a region, die area 136,350 um2 (at most
       136,400)
   * - setup at SS, hold at FF (worst of both modes)
     - +18.7 ps, +11.2 ps
     - +7.1 ps, +11.2 ps
   * - power at TT on the workload
     - 4.47 mW
     - 204.94 mW
   * - cell area, wire length
     - 1,976.9 um2, 75,261 um
     - 5,371.4 um2, 895,110 um
   * - record check against ``runs/signoff.csv``
     - 18 of 18
     - 20 of 20
   * - bench runs; line and branch coverage; mutants all and control
     - 11 of 11 runs at 0.833 ns; 100%, 100%; 30 of 30, 20 of 20
     - 11 of 11 runs at 0.833 ns; 100%, 100%; 30 of 30, 19 of 20
   * - DRC (kit's deck)
     - 19,137 markers in 12 rules that stock blocks break too, not judged
     - 281 of the die's 1,404 windows, which sign-off draws; 184,102 markers in 15 such rules, not
       judged

The project's own checks on 2.0:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - result
   * - flat timing
     - func +6.1 ps setup at SS, +11.8 ps hold at FF; shift +80.5 ps and +11.8 ps; the fault case (the
       netlist without its hold delay cells) failed at -28.3 ps hold at FF
   * - scan flush
     - tile 8 chains of 319 and 320 flops, 0 mismatches; top 14 chains, 6,180 of 6,180 scan flops, chains
       0 to 3 of 1,147 flops and chain 4 of 1,144 with their retiming flops, chain 5 of 458, 80 spare flops
       left out, 0 mismatches; both cut chains failed
   * - spares
     - tile 160 (1.35%) in 8 clusters of 20, farthest register 19.4 um from a spare flop; top 600 (1.71%)
       in 40 clusters of 15 with 80 flops (13.3%), farthest register 37.1 um (limit 42 um); REVISION
       0x020000 from its 24 tie pairs; both fault cases failed
   * - clock targets
     - tile skew 11.0 ps, insertion 151.0 ps; top mean latency 423.2 ps (430), port registers -26.5 to
       +27.7 ps of the mean (41.7), tiles -6.4 ps from the top's mean and spread over 45.0 ps; listed
       misses printed as MISS: skew off the ports 75.1 ps (70), SRAM clock lead -0.4 to 80.8 ps (0 to 60);
       the fault cases failed, among them a listed miss that is met
   * - summed IR drop
     - VDD 0.28% + 2.30% = 2.58%, VSS 0.30% + 1.86% = 2.16% (at most 3%)
   * - IR with each SRAM counted once
     - VDD 1.74%, VSS 1.55%, at 157.7 mW
   * - SLVT share
     - tile 911 of 11,812 (7.7%), top 6,088 of 35,155 (17.3%), macro 20,664 of 224,147 (9.2%)
   * - LEF pins against 1.2.1
     - 727 pins with 824 shapes and the size 534.384 by 255.15 um equal; the fault case failed
   * - reset check of 2.0
     - RESET X PASS; the fault cases (STATUS not reset, the REVISION of 1.2.1) failed
   * - error flag runs on 2.0
     - BENCH PASS, and the four RTL faults of the held flags failed it

Hand-off
--------

``make handoff`` then passed at the same commit, in the same build, in 5 min 37 s::

   manifest: 23 files, 231551660 bytes, commit 9b4d90f, working tree clean
   manifest signoff mocoa_fie-2.0 run: report verdict PASS, last check done 1945 s into the run,
     40 of 40 signed-off layout, view and constraint files unchanged
   manifest signoff mocoa_fie-2.0 release: true
   manifest signoff fie_tile-2.0 run: report verdict PASS, last check done 1063 s into the run,
     34 of 34 signed-off layout, view and constraint files unchanged
   manifest signoff fie_tile-2.0 release: true
   manifest status: ready for hand-off
   read-back of .../build/handoff/set: 15 passed, 0 failed
   read-back of .../build/handoff/fault/set: 3 passed, 12 failed
   handoff fault case: every damage failed the read-back

The read-back matched 725 signal pins (333 inputs, 392 outputs) across netlist, LEF and the three Liberty
views, read every handed-off constraint file (2,206 commands in func, 8,402 in shift, ``clk`` at 833 ps)
with every name matched and no warning, found the ports' 1,424 finite setup and hold slacks equal to those
of the project's constraints within 0.001 ps at each corner and mode, and found the 35,185 netlist
instances in the GDS with their masters. The fault case failed on the missing verdict of the top's run and
on a tile run without the release bars, among its twelve damages.

The clock latencies that the hand-off measured on the routed top, from the edge at the driving cell in
front of each clock pin, for the SoC's clock (integration notes, section Release 2.0):

.. code-block:: text

   handoff clock clk func slow: 6124 registers at 361.2 to 460.0 ps, mean 396.7 ps (early 368.9, late 424.4)
   handoff clock pclk func slow: 489 registers at 192.7 to 240.5 ps, mean 197.6 ps (early 182.4, late 212.7)
   handoff clock clk func typical: 6124 registers at 282.0 to 364.9 ps, mean 306.6 ps (early 285.5, late 327.7)
   handoff clock pclk func typical: 489 registers at 146.2 to 179.8 ps, mean 149.6 ps (early 138.4, late 160.7)
   handoff clock clk func fast: 6124 registers at 236.4 to 308.9 ps, mean 254.9 ps (early 237.6, late 272.2)
   handoff clock pclk func fast: 489 registers at 119.4 to 144.7 ps, mean 122.5 ps (early 113.6, late 131.4)

What the run did not cover
--------------------------

- The SRAMs are typical-only abstracts with no layout: black boxes to DRC and LVS, and every top figure
  that touches them is an estimate.
- Two clock targets of the top stay missed and listed: the skew off the ports and the SRAM clock lead
  (run record "Layouts of speed grade 2.0"). Sign-off's own clock checks, among them the port registers
  within 41.7 ps of the mean, passed.
- The top has no equivalence proof of its own; sign-off's rtl and equiv checks compared it with scan_en
  held at 0, as at every release.
- Later commits change documents, the Makefile's CI target (three lanes side by side) and
  ``flow/common/stamp.mk`` (content stamps written through a file of their own for CI's lanes, with the
  same sums); none changes a flow script, a constraint, a sign-off configuration or a step of ``make
  signoff`` or ``make handoff``.

CI (``.ci/run``) passed 27 of 27 steps on a fresh clone of 5f63302 (three commits after the release commit, which change documents and CI), with
an empty HOME, in 18 min 16 s on an otherwise idle machine, with its steps in three lanes side by side for
the first time (in a clone without the locked files beside it, so its lock checks were not applicable).
