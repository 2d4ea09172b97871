Tile scan chains and views with scan arcs
=========================================

The placed tile now carries its eight scan chains. Right after the first global placement the 2,557
scan flops are taken in order of x and cut into eight strips of 319 or 320 flops, so that chain k lies
over its own pins (scan_in[k] under column 4k+1, scan_out[k] over column 4k+2) as far as the flop
density allows. Each strip is walked from the south edge to the north edge in bands of rows, and the
chain ends in a DLLx1 lockup latch on clk. The latch drives scan_out[k] through the buffer that the
RTL's tie-off had left at the port. Slew and load repair, setup repair and legal placement follow.

The band height is chosen per strip. A band of height h over a strip of width w and height H with n flops
costs about w to cross and h/3 per flop in rises, so h = sqrt(3wH/n) gives the shortest walk. That is
six or seven rows for the narrow strips over the store bands, and ten rows for chain 7, which spreads
over the sparse east of the tile. It took the scan wire of chain 7 from 607 to 530 um against a fixed
six rows.

Chains
------

The floorplan check traces each chain from its scan input to its scan output, through any buffer that
repair put on a hop. The figures are from the run with the scan_out budget of 25% (see below).

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - columns
     - pin columns
     - scan wire (um)
   * - 0
     - 320
     - 0 to 3
     - 1, 2
     - 257
   * - 1
     - 320
     - 3 to 6
     - 5, 6
     - 284
   * - 2
     - 320
     - 6 to 10
     - 9, 10
     - 306
   * - 3
     - 320
     - 10 to 13
     - 13, 14
     - 322
   * - 4
     - 320
     - 13 to 16
     - 17, 18
     - 288
   * - 5
     - 319
     - 16 to 20
     - 21, 22
     - 317
   * - 6
     - 319
     - 20 to 24
     - 25, 26
     - 353
   * - 7
     - 319
     - 24 to 31
     - 29, 30
     - 532

The columns of the store bands hold about 95 flops each and the east columns 28 to 64, so equal chains
cannot all stay in their own four columns. Chains 4 to 6 lie one or two columns west of their pins, which
costs a hop of about 4 um at each end.

The check now fails on a chain that forks, stops, visits a flop twice, misses a flop, differs from
another by more than one flop, or does not end in a latch on clk that drives its own scan output. The
fault case cuts the scan input of one store register, and the check reports::

   FAIL chains: 8 chains of 206 to 320 flops, 7 end in a lockup latch {chain 1 reaches 0 scan inputs
   after u_store_a.entry_q\[4\]\[13\]$_DFF_P_} {114 scan flops on no chain} {latches off the chain
   ends: scan_lockup_1}

No chain may end on a synchronizer's first stage. The tile has no synchronizer, but the stitching and the
check both keep the rule.

Cause and fix
-------------

The first stitched run missed setup by 353.9 ps, on all eight scan outputs and nowhere else::

   clock clk (fall edge)                                    471.50
   scan_lockup_0/Q (DLLx1_ASAP7_75t_R)               66.03  537.53
   _17647_/Y (BUFx3_ASAP7_75t_SL)                    23.95  561.48
   scan_out[0] (out)                                        561.69
   output external delay                          -707.25   207.75
   slack (VIOLATED)                                        -353.94

The lockup latch opens on the falling edge, so the bit cannot leave before 471.5 ps. The functional
constraints still give scan_out the pixel budget, an output delay of 75% of the period, which asks for
it by 207.8 ps. No placement can meet that. The setup repair chased the eight ports anyway and changed
the threshold of 3,672 cells, which took SLVT from 404 to 682 cells and moved the register paths to
+97.9 ps without closing the ports.

The scan_out budget has to follow the latch. With an output delay of 25% of the period, the tile keeps
75% and the top's hop and the next tile's first flop share the last quarter. In the flat path this is
ample, because the next tile's first flop sits within a few microns of its scan input pin. We ran the
placement once more with that budget, from the same flow. The repair then had nothing to do, and the
closest path is again the scaler's 9 x 9 motion product. It lost 7.6 ps, most of it because its first
flop's QN now also drives the next scan input::

   u_in_reg.a1_q[57]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)        122.11   (117.38 before)
   u_scale.step_y_q[1][6]$_DFF_P_/D     required 870.24   arrival 835.25   slack 34.99

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - cells
     - SLVT
     - global route wire (um)
   * - no chains (Tile placement at the slow corner)
     - +42.6
     - 0
     - -6.9
     - 10,396
     - 404
     - 88,537
   * - chains, scan_out at the pixel budget
     - -353.9
     - -2,826.9
     - -9.0
     - 10,428
     - 682
     - 93,888
   * - chains, scan_out due at 75% of the period
     - +35.0
     - 0
     - -9.0
     - 10,405
     - 404
     - 93,684

The scan outputs meet the shorter budget with 109.7 ps to spare, the scan inputs reach their first flop
with 307.5 ps, and the lockup latches take their data with at least 299.7 ps before they open. Every
figure is at SS with ideal clocks.

Scan enable
-----------

scan_en reaches 2,557 scan flops and 32 clock gates. The flow leaves it free, so the slew and load
repair builds its tree like any other net's. The tree has 147 buffers and inverters in six levels, at
most 52 loads on a net, and the slowest enable slew is 142 ps against the cells' limit of 320 ps. The
enable meets its setup at every scan flop with 90.1 ps to spare.

Hold
----

The hold misses are all at the ports, from the budget of 0 ps at the pins with ideal clocks. The scan
input joins the input registers there, at -9.0 ps against their -6.9 ps. The chain hops themselves hold
with 24.3 ps at SS and 9.7 ps at FF before the clock tree. Once the tree adds skew, some hops will need
hold buffers.

Views
-----

The views are written from the stitched placed tile at SS, TT and FF, each corner in an OpenROAD session
of its own and from the functional constraints without set_driving_cell. They now time scan_in[k] with
setup and hold against clk, and scan_out[k] from the falling edge of clk (55 to 190 ps at SS, by load).

With only the slow and fast views, the top's early sign-off stopped before its constraint checks::

   error run: a macro's lib has no entry for TT, typical or typical

With the typical view named as well, the top's early check on its synthesized netlist passed sdc,
constrained and exceptions (23 of 23 sdc items).

Equivalence and stage times
---------------------------

The stitched placed tile was proved equal to the RTL with scan_en held at 0 and the scan outputs removed
from both sides, in 5.9 s. The lockup latches then drive nothing and are not compared.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - floorplan
     - 0.8
   * - scan flops
     - 0.6
   * - slices
     - 0.6
   * - power grid
     - 0.7
   * - placement with chains and repair
     - 5.6 (7.0 at the pixel budget, where the repair runs on)
   * - views at SS, TT, FF
     - 1.5, 1.4, 1.2
   * - equivalence
     - 5.9
   * - floorplan and scan check, with the fault case
     - 1.3 each

Every stage ran on four pinned cores with four threads.

Open
----

The functional constraints and the tile's sign-off configuration still give scan_out the pixel budget,
so the committed flow stops at -353.9 ps with the Vt swaps above until both move to 25%. The top's own
scan_out[13:6] are driven by the last tile's lockup latches as well, so they cannot meet an output budget
of 470 ps at the top either.

We flushed the placed netlist once in the simulator, with the kit's cell models and no delays, at
scan_en 1. A thousand random bits went into each chain, and every chain gave them back after exactly its
length, inverted once per flop, with no mismatch. With a length off by one, chain 0 showed 346
mismatches in 679 bits. That bench is not part of the project yet, so make does not repeat the flush.
Hold was not repaired, since the clock tree is not built, and the shift mode was timed only by the early
sign-off's constraint checks.
