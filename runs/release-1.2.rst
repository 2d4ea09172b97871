Release 1.2 from a clean checkout
=================================

Release 1.2 adds spare cells to both levels and the REVISION register to the top, as an all-layer ECO on
the routed layouts of release 1.1 (run record "ECO of release 1.2 on both levels"). The run below was made
in a fresh clone of commit 23220d0 with an empty build folder and an empty HOME, all environment cleared but
PATH, FLOW_HOME and PDK_ROOT.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release`` passed 15 of 15 steps in 108 min (6,480 s), on a machine shared for
its first hour with an abandoned earlier run and with CI::

   == check-release-1.0.1 passed in 229 s
   == check-release-1.1 passed in 79 s
   == signoff-fie_tile-spares passed in 1658 s
   == signoff-mocoa_fie-spares passed in 4225 s
   ...
   15 passed, 0 failed
   SIGNOFF PASS fie_tile-spares: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mocoa_fie-spares: 31 passed; not applicable: antenna, rebuilt, faults

``check-release-1.0.1`` rebuilt the tile and the released top and found both layouts equal to release
1.0.1's, and ``check-release-1.1`` found the ECO'd top equal to release 1.1's (SHA-256 1f485728...). Each
fault case, a DEF with one line added, failed. The layouts of 1.2 equal those of the development build
(tile c383c453..., top f31d59da...).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``fie_tile-spares``
     - ``mocoa_fie-spares``
   * - verdict under the release bars
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 31 checks
   * - setup at SS, hold at FF, func
     - +24.2 ps, +11.0 ps (1.1: +25.6, +11.0)
     - +32.4 ps, +11.9 ps (as 1.1)
   * - setup at SS, hold at FF, shift
     - +1,846 ps, +11.0 ps
     - +102.4 ps, +11.9 ps (1.1: +101.3)
   * - power at TT
     - 3.95 mW
     - 188.96 mW
   * - static IR drop, worst rail
     - 0.46%
     - 2.23%
   * - frozen check; cells added, removed, moved, resized; nets rerouted
     - 5 of 5; 160, 0, 0, 0; 37 (goals 160, 0, 0, 0, 200)
     - 6 of 6; 872, 11, 0, 0; 1,085 (goals 900, 100, 0, 0, 1,200)
   * - clock slew at TT, worst pin
     - 28.7 ps
     - 56.4 ps (1.1: 56.1)
   * - bench, coverage, mutants
     - pass
     - 11 of 11 runs, 100% and 100%, 30 of 30 and 19 of 20

The project's own checks on 1.2:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - step
     - result
   * - spares (``check-spares``)
     - tile 160 of 11,409 cells (1.40%), 16 flops, farthest register 20.3 um from a spare flop; top 660 of
       35,302 (1.87%), 66 flops, 43.0 um (limit 47); 24 REVISION bits of 0x010200 from abutting tie pairs;
       34 of 34 fault cases as they must be
   * - routed tile
     - every target met, 1,760 registers in their slices, 2,557 scan flops on 8 chains, 16 spare flops
       left out
   * - scan flush
     - tile 8 chains of 319 and 320 flops; top 14 chains, 6,178 flops, chain lengths as in 1.1; no mismatch,
       and both cut chains failed
   * - flat timing
     - func +13.0 ps setup at SS, +11.7 ps hold at FF; shift +99.2 ps and +11.7 ps; both fault cases failed
   * - clock targets
     - tile skew 11.3 ps, insertion 149.3 ps; top skew off the ports 55.9 ps (at most 60), mean latency
       358.2 ps
   * - summed IR drop
     - VDD 0.46% + 2.23% = 2.70%, VSS 0.43% + 2.23% = 2.66% (at most 3%)
   * - IR with each SRAM counted once
     - VDD 2.08%, VSS 2.07%, at 147.0 mW
   * - SLVT share
     - tile 4.5%, top 3,927 of 35,302 (11.1%), macro 5.5%
   * - reset check of 1.2
     - RESET X PASS (HOLES 0 and REVISION 0x0001_0200 after both resets), and both fault cases failed
   * - hole counter unit benches
     - HOLES COUNT PASS, HOLES RESET PASS, and the three RTL faults failed

Hand-off
--------

``make handoff`` then passed at the same commit, in the same build, in 8 min 16 s::

   manifest: 23 files, 235890866 bytes, commit 23220d0, working tree clean
   manifest signoff mocoa_fie-spares run: report verdict PASS, last check done 4136 s into the run,
     41 of 41 signed-off layout, view and constraint files unchanged
   manifest signoff fie_tile-spares run: report verdict PASS, last check done 1643 s into the run,
     6 of 6 signed-off layout, view and constraint files unchanged
   manifest status: ready for hand-off
   read-back of .../build/handoff/set: 15 passed, 0 failed
   handoff fault case: every damage failed the read-back

The read-back left out the unclocked pins of the 66 spare flops, and read every handed-off constraint file
with no warning. The LEFs of both levels of 1.2 equal those of 1.1, comment lines aside (compared in the
development build).

Earlier release runs
--------------------

The first release run, at c7b9b2a, stopped in the top's sign-off with SIGNOFF FAIL on the electrical check
alone: a slew of 326.7 ps against 320 ps at an INVxp33 of the REVISION read logic on a 24 um wire, which the
router's timer had under the limit. Its hand-off read-back then failed on the shift constraints, which held
SE at 1 on the spare flops' tied SE pins (``STA-1521``). a6dd681 gives the netlist step's fractional
drives x1 cells and the repair a slew margin of 10%, and 23220d0 leaves the spares out of the shift
constraints' case analysis. A run started at a6dd681 was stopped for 23220d0.

CI (``.ci/run``) passed 17 of 17 steps on a fresh clone of 23220d0 with an empty HOME, in 25 min 23 s on a
machine shared with the release run.
