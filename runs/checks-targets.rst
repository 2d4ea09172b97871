Clock tree, summed IR drop and SLVT targets of the routed levels
================================================================

Three short scripts hold the routed levels to the targets that sign-off does not measure. Each prints a
line per target and exits 1 on a miss, and each was run once on a fault case of its own, which must fail
it. ``make signoff`` runs all three after both levels' whole sign-off runs.

Clock trees
-----------

``make check-clock`` runs ``scripts/check_clock.tcl`` on the clock reports of the routed tile
(``build/fie_tile/reports/clock.txt``) and of the routed top (``build/mocoa_fie/reports/clock_final.txt``),
which the router writes at each corner in a session of its own, on the extracted wires. The targets are
the specification's (section Clock trees). On the top of e205a9e::

   PASS tile slow: skew 11.3 ps (at most 25.0)
   PASS tile slow: insertion delay 149.3 ps (at most 160.0)
   PASS tile typical: skew 10.6 ps (at most 25.0)
   PASS tile fast: skew 11.2 ps (at most 25.0)
   PASS top clk slow: skew 118.0 ps (at most 130.0)
   PASS top clk slow: insertion delay 443.4 ps (at most 460.0)
   PASS top pclk slow: insertion delay 236.2 ps (at most 300.0)
   PASS top slow: tiles' registers spread 39.1 ps (at most 50.0)
   PASS top slow: tiles' mean arrival 5.6 ps from the top's (within 30.0)
   PASS top typical: tiles' registers spread 37.7 ps (at most 50.0)
   PASS top typical: tiles' mean arrival 6.4 ps from the top's (within 30.0)
   PASS top fast: tiles' registers spread 35.8 ps (at most 50.0)
   PASS top fast: tiles' mean arrival 7.3 ps from the top's (within 30.0)

The top of e825a00, before hold was repaired to 10 ps, read 117.5 ps of skew, 442.6 ps of insertion and
a spread of 37.6 ps at SS. The fault case (``tests/cases/clock_faults_*.txt``) is a copy of both reports
with a tile skew of 31 ps, a tile insertion of 168.9 ps, a top skew of 157.5 ps, a spread of 67.6 ps, a
level offset of 47.2 ps and two corners' lines taken out. It failed eight targets, the missing lines
among them.

Summed IR drop
--------------

``make check-ir-sum`` runs ``scripts/check_ir_sum.tcl`` on the two whole sign-off reports
(``build/signoff/fie_tile/report.json`` and ``build/signoff/mocoa_fie/report.json``) and adds each rail's
worst drop of the two levels against 3%. Adding the two worst points takes the tile's worst point to lie
right under the top's, which is the worst case that can occur. With the top's whole run on the e825a00
layout::

   PASS VDD: tile 0.46% + top 2.18% = 2.64% (at most 3.0%)
   PASS VSS: tile 0.43% + top 2.11% = 2.54% (at most 3.0%)

The fault case (``tests/cases/ir_faults/``) gives the tile 0.49% and the top 2.55% on VDD and no VSS
figure at the top. Both rails failed, VSS as missing.

SLVT share
----------

``make check-slvt`` runs ``scripts/check_slvt.tcl`` on the routed netlists, which hold no fill, tap or
decap cells. It counts the SLVT cells of the tile, of the top's own logic, and of the whole macro with
every tile copy counted. On the top of e205a9e::

   PASS tile: 509 SLVT of 11249 cells (4.5%, at most 32%)
   PASS top: 3148 SLVT of 36381 cells (8.7%, at most 32%)
   PASS macro: 11292 SLVT of 216365 cells (5.2%, at most 32%)

The top of e825a00 had 3,150 of 34,749 (9.1%).

The fault case is two small netlists, a tile with two SLVT cells of three and a top with one tile
instance. It failed on the tile, the macro and the tile count.

Not checked
-----------

The clock reports time the tiles by their views, so the spread of the tiles' registers adds the view's
insertion delay to the arrival at each tile's clock pin. The summed drop adds two static figures, each
from its own level's analysis, and not one analysis of the whole macro. The SRAMs' power in both is the
requirement's figure and an estimate.
