Sign-off of every level from a clean checkout
=============================================

``make signoff`` ran on a fresh clone of 91b4961, with an empty ``build/`` and an empty HOME, on the
pinned cores of each level (the tile's four, the top's five). It built the tile from synthesis to GDS
and its views, ran the tile's whole sign-off, built the top from synthesis to GDS on the tile's views,
ran the top's whole sign-off, and then the project's own checks on the routed levels. Every step
passed::

   == signoff-fie_tile passed in 844 s
   == equivalence-fie_tile-routed passed in 6 s
   == check-fie_tile-routed passed in 1 s
   == scan-flush-fie_tile-routed passed in 3 s
   == signoff-mocoa_fie passed in 2191 s
   == flat-timing-mocoa_fie passed in 61 s
   == scan-flush-mocoa_fie-routed passed in 21 s
   == check-clock passed in 13 s
   == check-ir-sum passed in 0 s
   == check-slvt passed in 2 s
   == check-reset-x passed in 0 s
   11 passed, 0 failed

The two sign-off runs ended in::

   SIGNOFF PASS fie_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS mocoa_fie: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The whole target took 52 min 22 s. Each sign-off run also passed its record check, so its main figures
lie within 2% of ``runs/signoff.csv``. They came out equal to the recorded ones: tile setup +25.6 ps
and hold +11.0 ps, top setup +54.8 ps and hold +11.0 ps, 3.95 mW and 188.2 mW. Flat timing, the clock
targets, the summed drop (2.64% and 2.54%) and the SLVT shares equal those of the working build too, so
the flow repeats exactly from the committed files. Each own check ran its fault case, which failed as
it must.

Not checked
-----------

The run took the locked limits from the machine's copy, as every sign-off run does. It used the
machine's installed tools and kit, so a change to either is not covered.
