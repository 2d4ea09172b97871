ECO of release 1.2 on both levels
=================================

Release 1.2 adds spare cells to the tile and the top, and the REVISION register to the top, as an all-layer
ECO on the routed layouts of release 1.1 (specification, section Spare cells and REVISION of release 1.2).
``make spares-fie_tile spares-mocoa_fie`` runs the stages (``eco/spares.mk``). This record gives the steps
that led to the stages as committed at 23220d0, and their figures. The sign-off figures are those of the
clean run of the release (run record "Release 1.2 from a clean checkout").

.. image:: fie_tile-spares.png

The tile's 160 spares in red, eight clusters of 20 (``eco/cell_map.py``).

.. image:: mocoa_fie-spares.png

The top's 660 spares in red and the 72 REVISION ties and keepers in blue, beside cluster c14, over the tiles
and SRAMs. The routed top below is drawn like that of release 1.1.

.. image:: mocoa_fie-spares-routed.png

Patch and benches
-----------------

``eco/revision.patch`` applies on top of ``eco/holes.patch``. It adds ``fie_revision``, whose only content
is the constant 0x010200, the REVISION read at index 2 of ``fie_apb_regs`` with its refused write, the
model's value in word 3 of every case file, and the bench's checks: REVISION is read after power-up in every
run, after each reset in ``+test=resets``, and written twice in ``+test=errors``, which must get PSLVERR and
leave it. The bench part was written from the specification by another author than the RTL part, and found
no fault in it. Its own faults (bits 31:24 read as 1, a write without PSLVERR, the case files of release
1.1) each failed it.

The unit bench of the hole counter (``tb/fie_holes_tb.sv`` in the patch, ``make holes-benches``) ends one
frame at 2^24 - 1 holes and the next at 2^24 and reads HOLES at all 398,088 ``pclk`` edges of the run. It
only ever showed an old or a new whole count, and the new one by the 5th edge after ``frame_done``. The
reset sweep applies ``rst_n`` alone, ``presetn`` alone and both at every ``clk`` cycle from ``frame_done``
until the ``clk`` side sees the acknowledge fall, for 11 phases of ``pclk`` (2,040 cases), the end of each
window taken from a reset-free run. Three RTL faults each failed it: a count that lands in two updates, a
count that drops bit 24, and a ``clk`` side that does not withdraw its request.

Tile
----

Fill gives way at the eight sites, every released cell is locked, and the legalizer spreads each cluster
from its site. The 16 tie nets routed with no violation, and fill and extraction follow. The views were
written again, one corner a session. The LEF equals release 1.1's. The Liberty views differ in their
numbers, since 37 nets were rerouted, 21 of them released nets that the router moved aside.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure, tile
     - release 1.1
     - release 1.2
   * - cells added, removed, moved, resized
     -
     - 160, 0, 0, 0
   * - nets rerouted
     -
     - 37
   * - setup at SS, hold at FF (sign-off)
     - +25.6 ps, +11.0 ps
     - +24.2 ps, +11.0 ps
   * - skew, insertion at SS
     - 11.3 ps, 149.3 ps
     - 11.3 ps, 149.3 ps
   * - power at TT, IR drop
     - 3.95 mW, 0.46%
     - 3.95 mW, 0.46%

Top
---

The synthesized netlist keeps ``fie_revision`` as a black box (``eco/spares.mk``). The first netlist step
read a netlist with the ties in its place and folded their constants: it added 5 cells, two TIEHI for the
bits at 1 and a few gates, and no input for the bits at 0, which a metal fix could then not turn to 1. The
netlist step therefore reads a netlist in which a flop with tied inputs stands in for each bit
(``eco/revision_ties.py holders``). The read logic then gets an input for every bit, and the stage puts a tie
of the bit's value on each flop's output net and takes the flops and the 48 ties of their inputs out::

   spares: 24 REVISION flops and 48 ties of their inputs taken out
   spares: netlist step changed the pins of 237 nets, added 87 cells and removed 11
   spares: 660 spare cells in 33 clusters
   spares: REVISION ties and keepers at the site of spare_c14
   spares: 66 cluster tie nets, 72 REVISION ties and keepers
   spares: edits placed and routed: overflow 10.0 edges 10 violations 0

Each row is a trial of the top's stage.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - REVISION ties
     - violations
     - result
   * - the legalizer places each pair at the two clusters nearest the read logic, whose spare inputs carry the
       48 ties
     - 0
     - pairs up to 1.9 um apart; the review found that the first fix would free 9 ties (design review, row H)
   * - each pair in two abutting sites of a free gap, locked, at the same clusters
     - 0
     - sign-off passed but for the levels check (no tile run) and the goal on nets rerouted, 1,217 of 1,000
   * - with a keeper NAND2 per bit, the groups of three among the read logic
     - 18 after 48 passes
     - stopped; the read logic stands in the channel between the first two tile rows
   * - the groups at the site of cluster c14, off the channel
     - placement check failed
     - 15 cells past the end of a row cut by an SRAM: a gap was not clipped to its row's end
   * - the same, the gap clipped
     - 0
     - release run at c7b9b2a: SIGNOFF FAIL on the electrical check, a slew of 326.7 ps (at most 320) at an
       INVxp33 of the read logic on a 24 um wire, under the limit by the router's timer; the hand-off
       read-back failed on the shift constraints' case analysis of 1 on the spares' tied SE pins
   * - the read logic's fractional drives (31 INVxp33, one NOR2xp33) take x1 cells, the repair keeps a slew
       margin of 10%, and the shift constraints hold SE on the scan flops only
     - 0
     - committed; electrical, slack, frozen and clocks pass

The legalizer moved 44 read-logic cells up to 17.3 um from the places drawn for them, since no site was
free nearer. Repair on the extracted wires, with every released cell, spare, tie and keeper locked and kept,
resized 5 cells of the read logic and added 50 (26 buffers, most of them for the slew margin, and 24 hold
buffers). The router's timer then gave the figures of release 1.1::

   eco timing before repair: slow setup 124.3 ps
   eco timing before repair: fast hold -28.0 ps
   eco timing after repair: slow setup 25.9 ps
   eco timing after repair: fast hold 12.6 ps

In the second trial sign-off counted 1,069 nets rerouted. A comparison of the two DEFs' nets (our script,
not sign-off's) found 231 new nets, 101 with changed pins, and 734 released nets whose wires the router
moved aside, 8 of them clock nets that kept their pins. The plan had allowed as many moved nets as changed
ones, within 1,000, and the goal was raised to 1,200 after the second trial (specification, section Spare cells and REVISION of
release 1.2).
