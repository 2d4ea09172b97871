Release 1.2.1 from a clean checkout
===================================

Release 1.2.1 holds STATUS.RD_ERR and STATUS.WR_ERR until software writes 1 to them and makes REVISION read
0x0001_0201, as a metal-only ECO on the routed top of release 1.2 (run record "Metal-only ECO of release
1.2.1 on the routed top"). The runs below were made in a fresh clone of commit 1512d01 with an empty build
folder and an empty HOME, all environment cleared but PATH, FLOW_HOME and PDK_ROOT, one after the other on
a machine that ran CI for its first half hour. Every top figure rests on the SRAMs' typical-only views and
is an estimate.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release`` passed 16 of 16 steps in 63 min 43 s::

   == check-release-1.0.1 passed in 155 s
   == check-release-1.1 passed in 66 s
   == check-release-1.2 passed in 58 s
   == signoff-fie_tile-spares passed in 914 s
   == check-fie_tile-spares-routed passed in 2 s
   == scan-flush-fie_tile-spares passed in 5 s
   == signoff-mocoa_fie-metal passed in 2392 s
   == flat-timing-mocoa_fie-metal passed in 41 s
   == scan-flush-mocoa_fie-metal passed in 16 s
   == check-spares-metal passed in 5 s
   == check-clock-metal passed in 9 s
   == check-ir-sum-metal passed in 0 s
   == ir-sram-estimate-metal passed in 149 s
   == check-slvt-metal passed in 3 s
   == check-reset-x-metal passed in 1 s
   == sticky-benches passed in 7 s
   16 passed, 0 failed
   SIGNOFF PASS fie_tile-spares: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mocoa_fie-metal: 31 passed; not applicable: antenna, rebuilt, faults

``check-release-1.0.1`` rebuilt the tile and the released top and found both layouts equal to the sums of
release 1.0.1, ``check-release-1.1`` found the ECO'd top equal to release 1.1's, and ``check-release-1.2``
found both levels of 1.2 equal to the sums of the release run of 1.2 (``eco/release-1.2.sha256``: tile
c383c453..., top f31d59da...). Each fault case, a DEF with one line added, failed. The metal fix then rewired
the top of 1.2: its plan step listed the same 31 nets as the development build, the router left 0
violations on the fix's nets (ROUTE PASS), and the spliced DEF of 1.2.1 equals that of the development build
at a8b9f7f (SHA-256 9b394a3f...). The run's pictures equal the committed ones
(``mocoa_fie-metal-routed.png``, ``mocoa_fie-metal-fix.png``, ``mocoa_fie-metal-spares.png``).

Sign-off's figures, release run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``fie_tile-spares`` (tile of 1.2)
     - ``mocoa_fie-metal`` (top of 1.2.1)
   * - verdict under the release bars
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 31 checks
   * - setup at SS, hold at FF, func
     - +24.2 ps, +11.0 ps
     - +32.4 ps, +11.9 ps
   * - setup at SS, hold at FF, shift
     - +1,846 ps, +11.0 ps
     - +102.4 ps, +11.9 ps
   * - power at TT
     - 3.95 mW
     - 188.96 mW
   * - static IR drop, VDD and VSS
     - 0.46%, 0.43%
     - 2.23%, 2.23%
   * - frozen check
     - 5 of 5 (against 1.1)
     - 12 of 12 (against 1.2): 0 changes to ports, pins, pin order, outline, base layers and each of V6, M7,
       V7, M8, V8, M9 and V9
   * - goals: cells added, removed, moved, resized; nets rerouted
     - 160, 0, 0, 0; 37 (goals 160, 0, 0, 0, 200)
     - 0, 0, 0, 0; 31 (goals 0, 0, 0, 0, 31)
   * - clock slew at TT, worst pin; skew off the ports at SS (sign-off's port registers)
     - 28.7 ps; 4.2 ps
     - 56.51 ps at ``u_holes.holes_q[8]``; 33.1 ps (``clk``), 19.2 ps (``pclk``)
   * - bench, coverage, mutants
     - 11 of 11 runs; 100%, 100%; 30 of 30, 20 of 20
     - 11 of 11 runs; 100%, 100%; 30 of 30, 19 of 20
   * - DRC (kit's deck)
     - whole tile; 16,085 markers in 11 rules that stock blocks break too, not judged
     - 281 of the die's 1,404 windows; 182,394 markers in 15 such rules, not judged

The top's one surviving control mutant is the known one in the tile's store (``drain_index == 4`` stuck at
1), as in every run since release 1.0.

The project's own checks on 1.2.1:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - step
     - result
   * - flat timing
     - func +13.0 ps setup at SS, +11.7 ps hold at FF; shift +99.2 ps and +11.7 ps; the fault case failed
   * - scan flush
     - tile 8 chains of 319 and 320 flops; top 14 chains, 6,180 of 6,180 scan flops, chain 5 at 458 flops
       (456 in 1.2), 64 spare flops left out; 0 mismatches, and both cut chains failed
   * - spares
     - 13 spares taken by the fix, exactly the plan's (``spare_c14_`` ``nand2_1``, ``nand2_2``, ``nor2_1``,
       ``nor2_2``, ``aoi21_1``, ``inv_1``, ``inv_2``, ``oai21_1``, ``ao22_1``, ``oai22_1``, ``flop_1``,
       ``flop_2`` and ``tielo_1``); reach 43.0 um (limit 47) to the flops as placed; NOTE: 49.9 um to the
       64 flops left, 7 registers over 47 um; REVISION 0x010201 from its tie pairs
   * - clock targets
     - tile skew 11.3 ps, insertion 149.3 ps; top skew off the ports 55.9 ps (at most 60), mean latency
       358.2 ps, 458 ``pclk`` registers
   * - summed IR drop
     - VDD 0.46% + 2.23% = 2.70%, VSS 0.43% + 2.23% = 2.66% (at most 3%)
   * - IR with each SRAM counted once
     - VDD 2.08%, VSS 2.07%, at 147.0 mW
   * - SLVT share
     - tile 4.5%, top 3,927 of 35,302 (11.1%), macro 5.5%
   * - reset check of 1.2.1
     - RESET X PASS (STATUS read 0 with no PSLVERR after both resets), and its fault case failed
   * - error flag runs
     - errors run BENCH PASS: 17 clears against read errors and 17 against write errors at ``pclk`` edges
       -1 to 8 after the ``clk`` flag rose, the next access reading 0 up to edge 2 and 1 from edge 3; the
       four RTL faults failed it

Each own check with a fault case saw it fail, as it must.

The stage's gates
-----------------

``make signoff`` builds the layout of 1.2.1 with its route check, but not the stage's other reports. In the
same clone and at the same commit, after the hand-off, ``make metal-mocoa_fie`` ran them in 41 s:

.. code-block:: text

   drc Lef58EolKeepOut on M2: 1 at the start, 1 after the fix
   drc: 1 violations at the start, 1 after the fix
   DRC PASS
   final func setup slow: WNS 25.8 ps, TNS 0.0 ps
   final func hold fast: WNS 12.6 ps, TNS 0.0 ps
   final shift setup slow: WNS 99.2 ps, TNS 0.0 ps
   final shift hold fast: WNS 12.6 ps, TNS 0.0 ps
   masks changed: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6
   masks unchanged: V0 V6 M7 V7 M8 V8 M9 V9 Pad
   nets with changed wiring: 31
   MASKS PASS

The rule check's fault case (a short added on M2) and the mask comparison's fault case (the plan's layers
narrowed to M2 to M4: V4, M5, V5 and M6 outside them) failed, as they must. The shape counts per mask equal
those of the development build (run record "Metal-only ECO of release 1.2.1 on the routed top").

Hand-off
--------

``make handoff`` then passed at the same commit, in the same build, in 5 min 58 s::

   manifest: 23 files, 236448282 bytes, commit 1512d01, working tree clean
   manifest signoff mocoa_fie-metal run: report verdict PASS, last check done 2314 s into the run,
     41 of 41 signed-off layout, view and constraint files unchanged
   manifest signoff fie_tile-spares run: report verdict PASS, last check done 904 s into the run,
     6 of 6 signed-off layout, view and constraint files unchanged
   manifest status: ready for hand-off
   read-back of .../build/handoff/set: 15 passed, 0 failed
   handoff fault case: every damage failed the read-back

The read-back matched 725 signal pins across netlist, LEF and the three Liberty views, read every handed-off
constraint file (2,206 commands in func, 8,402 in shift, at each corner) with every name matched and no
warning, found the ports' 1,424 finite setup and hold slacks equal to those of the project's constraints
within 0.001 ps at each corner and mode, and found the 35,332 netlist instances in the GDS with their
masters. The top's LEF of 1.2.1 holds the same lines as that of 1.2 in the development build, in another
order, and the same 727 pins with the same shapes; the tile's files are those of 1.2.

What the run did not cover
--------------------------

- The finish stage's own timing lines (``metal timing: slow setup 124.3 ps``, ``fast hold -28.0 ps``) are
  read before the extraction reaches the router's timer, so they time wires with no parasitics; the hold
  figure is on ``scan_in`` ports. The final report above, flat timing and sign-off time the layout on
  parasitics. ``make metal-spare-timing-mocoa_fie`` (commit 143ea0d, after the release commit) gives the
  paths through the spares on the stage's parasitics: hold +40.4 ps at FF, setup +5,446 ps at SS.
- The SRAMs are typical-only abstracts with no layout: black boxes to DRC and LVS, and every top figure
  that touches them is an estimate. Sign-off's DRC deck ran on 281 of the top's 1,404 windows, which it
draws itself; the other windows were not checked in this run.

CI (``.ci/run``) passed 20 of 20 steps on a fresh clone of 1512d01 with an empty HOME, in 29 min 22 s, on a
machine shared with the release run's first steps.
