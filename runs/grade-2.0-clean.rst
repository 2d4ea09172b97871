Speed grade 2.0 from a clean checkout
=====================================

A fresh clone of 0237d0b, with an empty ``build/``, an empty HOME and an environment holding only PATH,
FLOW_HOME and PDK_ROOT, ran ``make signoff SIGNOFF_FLAGS=--release``: the releases' rebuild checks, the
sign-off of the tile of 1.2 and the top of 1.2.1, their own checks, and then the whole flow, sign-off and
own checks of speed grade 2.0. This is no release run of 2.0, since three faults of the make rules stopped
it and were mended at later commits, on which the steps of 2.0 then ran again in the same clone.

First run, at 0237d0b
---------------------

Every step of the releases passed but one::

   == check-release-1.0.1 passed in 114 s
   == check-release-1.1 passed in 43 s
   == check-release-1.2 passed in 39 s
   == signoff-fie_tile-spares passed in 728 s
   == signoff-mocoa_fie-metal passed in 2049 s
   == check-release-1.2.1 passed in 1 s
   == check-clock-metal FAILED in 1 s

   SIGNOFF PASS fie_tile-spares: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mocoa_fie-metal: 30 passed; not applicable: lock, antenna, rebuilt, faults

So the layouts of releases 1.0.1, 1.1, 1.2 and 1.2.1 rebuild equal to their sums with the flows that now
take their build folder, netlist and constraints from make. The other steps of 1.2.1 passed as well (flat
timing, scan flush, spares, summed and SRAM IR, SLVT, reset, error runs, the fix's rule check and mask
comparison, the spare timing report). Three faults stopped the rest:

* ``check-clock-metal``: the clock report of the tile of 1.2 ran the tile's report script without the
  constraints, which the tile's scripts now take from make (mended at 5501c27). Run again in the clone at
  751f9a0 it passed, with every target met and its fault case failing.
* ``signoff-fie_tile-2.0`` found no design file of the tile of 2.0, which no step before it had made, and
  every check of the run failed on it; the top's run then failed its levels check (mended at bf561ed).
* ``check-clock-2.0`` and ``check-lef-pins-2.0`` found no rule for the tile's clock report and the top's
  views, which only the grade's targets make (mended at 751f9a0).

Steps of 2.0, at bf561ed and 751f9a0
------------------------------------

``make signoff-2.0 SIGNOFF_FLAGS=--release`` started in the same clone at bf561ed; the clone was brought to
751f9a0 while the tile's run was under way, which changed make rules alone. Both runs used the release
bars::

   SIGNOFF PASS fie_tile-2.0: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mocoa_fie-2.0: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The record checks passed against ``runs/signoff.csv``, and both goals (``period_ns`` 0.833 and 582.05
Mpixel/s) were met. The layouts equal those of the development build: the tile's ``10_fill.def`` and the
top's ``final.def`` have the same SHA-256 (``f4876bd4...`` and ``6e6ba4c4...``), so every figure of the
run record "Layouts of speed grade 2.0" holds for them. Every own check of 2.0 passed, the clock check with
its two listed misses printed as MISS, and each fault case failed as it must::

   == flat-timing-2.0 passed in 48 s
   == scan-flush-2.0 passed in 2 s
   == check-spares-2.0 passed in 4 s
   == check-clock-2.0 passed in 4 s
   == check-ir-sum-2.0 passed in 0 s
   == ir-sram-estimate-2.0 passed in 109 s
   == check-slvt-2.0 passed in 2 s
   == check-lef-pins-2.0 passed
   == check-reset-x-2.0 passed
   == grade-benches passed
   12 passed, 0 failed

The twelve steps took 3,001 s. ``make handoff-2.0`` then built the set of 2.0 in 286 s and read it back::

   manifest: 23 files, 231551660 bytes, commit 751f9a0, working tree clean
   manifest status: ready for hand-off
   read-back of build/2.0/handoff/set: 15 passed, 0 failed
   read-back of build/2.0/handoff/fault/set: 3 passed, 12 failed
   handoff fault case: every damage failed the read-back

The manifest records both runs as release runs, with 40 of 40 and 34 of 34 signed-off files unchanged.
Every SDC of the set (func and shift at three corners, ``clk`` at 833 ps) read back with every name
matched, and the ports' slacks equal those of the project's constraints within 0.001 ps. The GDS holds all
35,185 instances of the netlist. The fault case now also takes the release bars from the tile's run, which
fails as "fie_tile-2.0 ran without the release bars".

Not yet done
------------

One ``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff-2.0`` at a single commit from a clean
checkout, which the release of 2.0 needs. The mended rules have each run in this clone, but the releases'
steps ran at 0237d0b and those of 2.0 at 751f9a0.

That run was made later, at 9b4d90f (run record "Release 2.0 from a clean checkout").
