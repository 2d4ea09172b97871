Release 1.0 from a clean checkout
=================================

``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` ran on a fresh clone of 52ec239, with
an empty ``build/`` and an empty HOME, on the pinned cores of each level. The first built both levels
from synthesis to GDS, ran both whole sign-off runs with the release bars (``signoff run --release``)
and the project's own checks on the routed levels. Every step passed::

   == signoff-fie_tile passed in 1354 s
   == equivalence-fie_tile-routed passed in 7 s
   == check-fie_tile-routed passed in 3 s
   == scan-flush-fie_tile-routed passed in 5 s
   == signoff-mocoa_fie passed in 2794 s
   == flat-timing-mocoa_fie passed in 64 s
   == scan-flush-mocoa_fie-routed passed in 18 s
   == check-clock passed in 13 s
   == check-ir-sum passed in 0 s
   == check-slvt passed in 2 s
   == check-reset-x passed in 1 s
   11 passed, 0 failed

The whole target took 71 min 1 s. The two release runs ended in::

   SIGNOFF PASS fie_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mocoa_fie: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports say ``release: true``. The release bars opened no item, and each run passed its record
check, with the figures equal to ``runs/signoff.csv``: tile setup +25.6 ps and hold +11.0 ps, top setup
+32.4 ps and hold +11.9 ps, 3.95 mW and 188.9 mW, top IR drop 2.22% and 2.24%. Flat timing gave
+13.6 ps at SS and +11.6 ps at FF in both modes, the clock check met every target (skew off the ports
58.0 ps, mean latency 357.3 ps, port registers -29.6 to +40.1 ps of the mean at SS), the summed drop
was 2.68% and 2.66%, and the SLVT shares 4.5%, 11.3% and 5.6%. Each own check ran its fault case, which
failed as it must.

``make handoff`` then took 6 min 0 s. The manifest's summary::

   commit: 52ec2393553096c193829d6b8dc40e4fd0729c46, working tree clean
   signoff mocoa_fie: SIGNOFF PASS mocoa_fie: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff fie_tile: SIGNOFF PASS fie_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   total: 23 files, 227930856 bytes
   status: ready for hand-off

The read-back passed 15 of 15 parts: the manifest, the pins of the netlist, LEF and three Liberty views
(725 signal pins), each of the six constraint files read on the netlist with every name matched and
every port constrained, their port slacks equal to the project's constraints within 0.001 ps, and the
GDS (33,850 netlist instances of 281 masters, 16 tiles on a tile cell with layout). Its fault case
damaged a copy of the set in nine ways and failed on each::

   read-back of build/handoff/fault/set: 8 passed, 7 failed
   handoff fault case: every damage failed the read-back

The constraint writer measured the clock latency that the SoC must match at the macro's pins, the mean
arrival of each clock's registers in the func mode::

   handoff clock clk func slow: 6050 registers at 302.7 to 390.4 ps, mean 334.1 ps (early 310.0, late 358.2)
   handoff clock clk func typical: 6050 registers at 233.4 to 297.3 ps, mean 255.8 ps (early 237.7, late 274.0)
   handoff clock clk func fast: 6050 registers at 193.9 to 244.7 ps, mean 211.4 ps (early 196.7, late 226.2)

Not checked
-----------

The runs took the locked limits from the machine's copy and used the machine's installed tools and kit,
so a change to either is not covered. The SRAMs' layouts are not in the set, and the read-back takes
them as empty black boxes. In the shift mode OpenROAD's timer leaves 3,282 endpoints behind clock gates
unconstrained, with the project's constraints and with the handed-off ones alike.
