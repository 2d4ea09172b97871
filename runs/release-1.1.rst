Release 1.1 from a clean checkout
=================================

Release 1.1 adds the HOLES register as a functional ECO on the routed top of release 1.0.1 (run record
"ECO of release 1.1 on the routed top"). The run below was made in a fresh clone with an empty build
folder and an empty HOME, all environment cleared but PATH, FLOW_HOME and PDK_ROOT.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release`` at commit 6a83e9f passed 13 of 13 steps in 73 min 48 s::

   == signoff-fie_tile passed in 1146 s
   == check-release-1.0.1 passed in 140 s
   == signoff-mocoa_fie-eco passed in 2916 s
   == flat-timing-mocoa_fie-eco passed in 49 s
   == scan-flush-mocoa_fie-eco passed in 13 s
   ...
   13 passed, 0 failed
   SIGNOFF PASS fie_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mocoa_fie-eco: 31 passed; not applicable: antenna, rebuilt, faults

The step ``check-release-1.0.1`` rebuilt the tile and the released top and found both layouts equal to
release 1.0.1's (``build/fie_tile/10_fill.def: OK``, ``build/mocoa_fie/final.def: OK``), and its fault
case, a DEF with one line added, failed. The ECO stage then took the released top to the top of
release 1.1, whose DEF has the SHA-256 1f485728... of the development build.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - ``fie_tile``
     - ``mocoa_fie-eco``
   * - verdict under the release bars
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 31 checks
   * - setup at SS, hold at FF, func
     - +25.6 ps, +11.0 ps
     - +32.4 ps, +11.9 ps
   * - setup at SS, hold at FF, shift
     - +1,846 ps, +11.0 ps
     - +101.3 ps, +11.9 ps
   * - power at TT
     - 3.95 mW
     - 188.97 mW
   * - static IR drop, worst rail
     - 0.46%
     - 2.24% (VDD), 2.23% (VSS)
   * - frozen check, goals
     - not applicable
     - 6 of 6 items; 680 cells added, 59 removed, 0 moved, 0 resized, 1,843 nets rerouted
   * - bench, coverage, mutants
     - pass
     - 11 of 11 runs, 100% and 100%, 30 of 30 and 19 of 20

The project's own checks on the ECO'd top:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - step
     - result
   * - flat timing
     - func +13.6 ps setup at SS, +11.6 ps hold at FF; shift +98.3 ps and +11.6 ps; both fault cases failed
   * - scan flush
     - 14 chains, 6,178 flops, no mismatch (chain 1 has 1,196 flops, chain 5 456); the cut chain failed
   * - clock targets
     - skew of the registers off the ports 55.9 ps (at most 60), mean latency 358.1 ps (at most 400)
   * - summed IR drop
     - VDD 0.46% + 2.24% = 2.70%, VSS 0.43% + 2.23% = 2.66% (at most 3%)
   * - IR with each SRAM counted once
     - VDD 2.08%, VSS 2.07%, at 147.0 mW
   * - SLVT share
     - tile 4.5%, top 3,924 of 34,441 cells (11.4%), macro 5.6%
   * - reset check of the patched RTL
     - RESET X PASS, and its fault case failed

Hand-off
--------

The first ``make handoff`` after the sign-off stopped in the manifest step: the read-back script's new
option for the sign-off runs took a list, which swallowed the set's file arguments (``error: the
following arguments are required: set, files``). The option became a repeated ``--level`` at f216e7b,
which changes only ``flow/handoff.mk``, ``scripts/check_handoff.py`` and the CI script's header from
6a83e9f. The clone was brought to f216e7b and ``make handoff`` passed in 3 min 17 s, on the build of the
sign-off run, which it found unchanged::

   manifest: 23 files, 233984430 bytes, commit f216e7b, working tree clean
   manifest signoff mocoa_fie-eco run: report verdict PASS, last check done 2789 s into the run,
     39 of 39 signed-off layout, view and constraint files unchanged
   manifest status: ready for hand-off
   read-back of .../build/handoff/set: 15 passed, 0 failed
   handoff fault case: every damage failed the read-back

The sign-off and the hand-off therefore ran at two commits whose differences touch neither the design,
its layout nor a sign-off input. A clean run of both at f216e7b was not made.

Clock latency of the hand-off set (``handoff clock`` lines, func, mean over the registers):

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - corner
     - ``clk``, mean (early, late)
     - ``pclk``, mean (early, late)
   * - SS
     - 334.9 ps (310.7, 359.1)
     - 216.7 ps (201.2, 232.2)
   * - TT
     - 256.4 ps (238.2, 274.5)
     - 162.4 ps (151.0, 173.7)
   * - FF
     - 211.8 ps (197.1, 226.6)
     - 131.7 ps (122.7, 140.6)

CI (``.ci/run``) passed 14 of 14 steps on a fresh clone of 6a83e9f with an empty HOME, in 22 min 53 s on
a machine shared with the release run.
