Mocoa-FIE integration notes
===========================

Mocoa-FIE is delivered as one hard macro, ``mocoa_fie``, that contains its
sixteen tiles and fourteen SRAMs. It connects to the NoC through one AXI4
bridge port (read and write, 256 bits, on ``clk``), to the configuration bus
through APB3 (on ``pclk``), and to the display controller through three
sideband signals on ``clk``. The ports and their behaviour are specified in
the Mocoa-FIE interface document. These notes cover what the SoC has to
provide around them.

Release 2.1
-----------

Release 2.1 is speed grade 2.0 with its logic at lower power: the same function and port behaviour at a
compute clock of 1.20 GHz (833 ps at SS), but for the AXI4 valids in reset, laid out anew on every layer
(specification, section Release 2.1: power recovery of speed grade 2.0). Its hand-off set is made by ``make
handoff`` at commit 3090fdf, after ``make signoff`` (run record "Hand-off of release 2.1"), and reads back 15
of 15. It replaces the set of 9413b7e, which reads the same REVISION; ``make handoff-2.0`` makes that of 2.0, in
``build/2.0/handoff/set``. What changes for the SoC:

* Pins: nothing. The top's LEF holds the same 727 pins and 824 shapes as that of 2.0 (``make
  check-lef-pins-2.1``), with the same outline, M9 straps and feed points.
* Clocks: ``clk`` at 833 ps and the port budgets of 2.0. ``clk`` reaches the top's registers about 30 ps
  earlier than in 2.0 at SS and ``pclk`` about 8 ps earlier; the SoC's clocks must match these latencies at
  the macro's pins (section Clocks). The hand-off of the release run measured, from the edge at the driving
  cell in front of each pin:

  .. list-table::
     :header-rows: 1
     :widths: 16 42 42

     * - corner
       - ``clk``, mean (early, late); 2.0's mean
       - ``pclk``, mean (early, late); 2.0's mean
     * - SS
       - 366.9 ps (340.4, 393.5); 396.7 ps
       - 189.7 ps (175.5, 204.0); 197.6 ps
     * - TT
       - 283.7 ps (263.6, 303.8); 306.6 ps
       - 142.6 ps (132.1, 153.0); 149.6 ps
     * - FF
       - 236.1 ps (219.6, 252.6); 254.9 ps
       - 115.8 ps (107.6, 124.0); 122.5 ps

  The handed-off constraints carry these figures.
* Timing views: every view (Liberty at three corners, netlist, SPEF, SDC at 833 ps) is new and replaces
  those of 2.0.
* Power at TT on the workload: 170.6 mW against 204.9 mW in 2.0, the tiles 40.7 mW against
  71.5 mW and the top's own cells 22.6 mW against 26.1 mW (logic 63.3 mW against 97.6 mW, and 87.0 mW in
  1.2.1); the SRAMs count with the requirement's figures and their views, as before.
* IR drop: the top reads 2.29% on VDD and 1.86% on VSS, and with the tile's
  0.19% and 0.29% the sum is 2.48% and 2.15% (2.0: 2.58% and 2.16%).
* REVISION reads 0x0002_0100.
* Reset: ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid`` are low at every edge that samples ``rst_n``
  low (section NoC bridge). The handed-off constraints count ``rst_n`` from the ``clk`` edge at its pin and
  bound its path to the synchronizer to 363 ps, which keeps the 470 ps outside that it had, and its path to
  the three valids to 363 ps from pin to pin, which keeps their 470 ps output budget (section Stand-alone
  constraints). In shift they hold ``rst_n`` at 1.
* Spares: the tile's eight clusters as in 2.0; at the top 38 clusters of 15 cells with two flops each
  (``spare_c01`` to ``spare_c38``), at sites chosen for the registers of 2.1 (``eco/spares-2.1.json``), every
  register within 42 um of a spare flop.
* Scan: the chains and their lengths are those of 2.0.

Release 2.0
-----------

Release 2.0 is a speed grade of release 1.2.1: the same function at a
compute clock of 1.20 GHz (833 ps at SS), for about 582 Mpixel/s, laid out
anew on every layer (specification, section Speed grade 2.0 at 1.2 GHz). Its
hand-off set is made by ``make handoff`` at commit 9b4d90f, after ``make
signoff`` (run record "Release 2.0 from a clean checkout"); ``make
handoff-1.2.1`` still makes that of release 1.2.1, in
``build/1.2.1/handoff/set``. What changes for the SoC:

* Pins: nothing. The top takes every signal pin, with its layer, shape and
  place, from the released top, and its LEF holds the same 727 pins and 824
  shapes as that of 1.2.1 (``make check-lef-pins-2.0``). The outline, the M9
  straps and the feed points of the IR analysis are those of 1.2.1.
* Clocks: ``clk`` at 833 ps. The port budgets stay as they were in ps (AXI
  470 ps, sideband 330 ps, APB 4 ns), so the SoC's wires keep the same time.
  ``clk`` reaches the top's registers about 62 ps later than in 1.2.1 at SS,
  and ``pclk`` about 21 ps earlier; the SoC's clocks must match these
  latencies at the macro's pins (section Clocks). The
  hand-off of the release run measured, from the edge at the driving cell in
  front of each pin (run record "Release 2.0 from a clean checkout"):

  .. list-table::
     :header-rows: 1
     :widths: 16 42 42

     * - corner
       - ``clk``, mean (early, late); 1.2.1's mean
       - ``pclk``, mean (early, late); 1.2.1's mean
     * - SS
       - 396.7 ps (368.9, 424.4); 334.9 ps
       - 197.6 ps (182.4, 212.7); 218.8 ps
     * - TT
       - 306.6 ps (285.5, 327.7); 256.4 ps
       - 149.6 ps (138.4, 160.7); 163.9 ps
     * - FF
       - 254.9 ps (237.6, 272.2); 211.9 ps
       - 122.5 ps (113.6, 131.4); 132.8 ps

  The handed-off constraints carry these figures, and ``make handoff`` prints
  them again on its ``handoff clock`` lines.
* Timing views: every view (Liberty at three corners, netlist, SPEF, SDC at
  833 ps) is new and replaces those of 1.2.1.
* Power at TT on the workload: 204.9 mW against 189.0 mW, the tiles 71.5 mW
  against 63.2 mW and the top's own cells 26.1 mW against 23.8 mW; the SRAMs
  count with the requirement's figures and their views, as before.
* IR drop: the top reads 2.30% on VDD and 1.86% on VSS, and with the tile's
  0.28% and 0.30% the sum is 2.58% and 2.16%, within 3%.
* REVISION reads 0x0002_0000.
* Spares: the tile has eight clusters of 20 cells (``spare_c01`` to
  ``spare_c08``) as in 1.2, the top 40 clusters of 15 cells with two flops
  each (``spare_c01`` to ``spare_c40``), every register within 42 um of a
  spare flop. They stand at other places than in 1.2, since the whole layout
  is new; ``eco/spares-2.0.json`` gives the sites. The REVISION tie pairs
  stand beside cluster ``c15``.
* Scan: the top's chains 0 to 4 start and end in a retiming flop, so each is
  two bits longer (1,147 and 1,144 flops); the tile chains and chain 5 keep
  their lengths.

Release 1.2.1
-------------

Release 1.2.1 holds STATUS.RD_ERR and STATUS.WR_ERR until software writes 1
to them, so that software reading STATUS less than once a frame sees every
bus error (interface document, sections APB registers and Bus error flags),
and REVISION reads 0x0001_0201. It is a metal-only ECO on the routed top of
release 1.2, built from twelve spare cells of cluster ``c14`` (specification,
section Release 1.2.1: held bus error flags). Its hand-off set was made by
``make handoff`` (now ``make handoff-1.2.1``) at commit 1512d01, after ``make signoff`` (run record
"Release 1.2.1 from a clean checkout"). For the SoC:

* Only metal and via masks of the top changed: M1 to M6 and V1 to V5. The
  base layers (every cell in its place, fill included) and the masks V6, M7,
  V7, M8, V8, M9 and V9 are those of release 1.2, as sign-off's frozen check
  found, and the tile does not change at all. ``make metal-mocoa_fie`` writes
  the shapes added and removed on each mask to
  ``build/r121/mocoa_fie/reports/masks.txt``.
* The pins, their order and shapes, and the outline are those of release
  1.2, and the top's LEF holds the same lines as that of 1.2 in another
  order. The GDS, netlist, SPEF and Liberty views of the top changed and must
  replace those of 1.2.
* Software: a write to STATUS now completes without PSLVERR and clears the
  error bits written with 1. A clear has no effect while the frame with the
  error is still the last frame. Drivers that check RD_ERR and WR_ERR after
  each ``frame_done`` should clear them after the next ``frame_start`` has
  been accepted (interface document, section Bus error flags).
* Scan: the two new flops join the ``pclk`` chain (``scan_in[5]``), which
  grows from 456 to 458 flops and stays non-inverting. The other chains are
  unchanged.
* The used spares keep their names (``spare_c14_*``). The two used spare
  flops are clocked registers now; the other 64 spare flops of the top are
  still unclocked.

Release 1.2
-----------

Release 1.2 adds spare cells to both levels and one read-only register,
REVISION at ``0x008``, which reads 0x0001_0200 (interface document, section
APB registers). Both are an all-layer ECO on the routed layouts of release
1.1, every released cell in place, so that later fixes can be made on the
metal and via masks alone (specification, section Spare cells and REVISION
of release 1.2). For the SoC:

* The pins, their order and shapes, and the outlines of both levels are those
  of release 1.1, as the frozen checks of sign-off found. The LEFs of both
  levels equal those of release 1.1, comment lines aside.
* The GDS, netlist, SPEF and the three Liberty views changed at both levels
  and must replace those of 1.1. The spares switch nothing, and sign-off's
  worst slacks of the top are those of 1.1 (run record "Release 1.2 from a
  clean checkout"). The Liberty views were not compared arc by arc with
  those of 1.1.
* Software may read REVISION at any time. Release 1.1 answered a read of
  ``0x008`` with PSLVERR, as an unmapped address. A write still gets PSLVERR.
* The scan chains are those of release 1.1. The spare flops are on no chain.
* The spare flops' clock pins are tied low, so the SoC's timer reports them
  as unclocked registers (16 in each tile, 66 in the top). They hold no state
  that matters, and the hand-off read-back leaves out these pins alone.

Spare cells
~~~~~~~~~~~

Each level holds clusters of 20 spare cells, named ``spare_cNN_KIND_n``
(NN the cluster, n from 1). A tile copy's spares lie under the tile's
instance, for example ``g_tile[3].u_tile/spare_c05_flop_1`` in a flat view.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8

   * - kind
     - cell
     - per cluster
   * - ``nand2``, ``nor2``
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
   * - ``inv``
     - ``INVx1_ASAP7_75t_R``
     - 2
   * - ``aoi21``, ``oai21``, ``aoi22``, ``oai22``
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1`` (``_ASAP7_75t_R``)
     - 1 each
   * - ``xor2``, ``ao22``
     - ``XOR2x1_ASAP7_75t_R``, ``AO22x1_ASAP7_75t_R``
     - 1 each
   * - ``buf``, ``delay``
     - ``BUFx2_ASAP7_75t_R``, ``HB1xp67_ASAP7_75t_R``
     - 2 each
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 2
   * - ``tielo``, ``tiehi``
     - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - 1 each

Every spare input is on its cluster's tie net (``spare_cNN_lo`` or
``spare_cNN_hi``) and every output is open. The tile has 8 clusters, 160
cells, and the top 33 clusters, 660 cells. The centres of the clusters, in um
from the level's origin, are:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - level
     - clusters
   * - ``fie_tile``
     - c01 (8.1, 12.1), c02 (24.5, 12.1), c03 (41.1, 12.6), c04 (56.8, 12.4),
       c05 (7.9, 36.5), c06 (24.6, 36.9), c07 (41.0, 36.9), c08 (56.9, 36.8)
   * - ``mocoa_fie``
     - c01 (2.7, 247.7), c02 (12.5, 67.6), c03 (27.6, 2.6), c04 (47.7,
       127.6), c05 (62.7, 247.7), c06 (72.6, 62.6), c07 (72.6, 82.6), c08
       (72.6, 182.6), c09 (92.7, 67.7), c10 (102.6, 7.6), c11 (107.6, 7.6),
       c12 (112.6, 127.6), c13 (147.6, 187.7), c14 (167.6, 57.3), c15 (182.7,
       7.6), c16 (187.6, 118.2), c17 (192.5, 67.6), c18 (192.2, 118.5), c19
       (207.5, 47.6), c20 (217.6, 247.6), c21 (227.7, 172.7), c22 (252.6,
       7.3), c23 (257.6, 207.7), c24 (262.5, 127.6), c25 (267.5, 67.5), c26
       (302.6, 123.8), c27 (322.6, 2.6), c28 (332.7, 67.6), c29 (377.6, 7.7),
       c30 (382.6, 77.6), c31 (387.6, 77.6), c32 (412.7, 7.6), c33 (457.5,
       67.6)

Every register lies within 47 um of a spare flop (20.3 um at most in the
tile, 43.0 um at the top). The REVISION ties ``u_revision.hi_k`` and
``u_revision.lo_k`` and their keepers ``u_revision.keep_k`` stand beside
cluster c14, on the nets ``u_revision.value_hi_k`` and
``u_revision.value_lo_k``. The place of every spare is listed by the ECO in
``build/r12/fie_tile/reports/spares.txt`` and
``build/r12/mocoa_fie/reports/spares.txt``.

Release 1.1
-----------

Release 1.1 adds one read-only register, HOLES at ``0x03C``, which counts the
hole pixels of the last completed frame (interface document, section APB
registers). It was made as an ECO on the routed top of release 1.0.1, and the
tile is unchanged. For the SoC:

* The pins, their order and shapes, the outline and the LEF's obstructions are
  those of release 1.0.1. The frozen check of sign-off compared them with the
  released top and found no change, and the LEF written from the ECO'd top
  equals release 1.0.1's, comment lines aside.
* The GDS, netlist, SPEF and the Liberty views of the top are new and must
  replace those of release 1.0.1. Their port timing was not compared arc by
  arc with release 1.0.1's. The clock latency that the SoC must match moved by
  under 2 ps (section Clocks), and sign-off's worst setup and hold slacks are
  those of release 1.0.1.
* Software may read HOLES after ``frame_done``. Release 1.0.1 answered a read
  of ``0x03C`` with PSLVERR, as an unmapped address, and now returns the count
  without an error. A write still gets PSLVERR, as a write to STATUS does.
* Scan chains 1 and 5 are longer (section Scan), so test patterns of release
  1.0.1 do not apply.

Pins
----

The macro is an L of 534.384 x 255.150 um whose northeast quarter (x from
267.192, y from 127.575 um) is left to the display compositor's scaler. All
725 signal pins lie on the south and west edges, and the north and east edges
and the edges of the notch have none. On the south edge the pins stand in
groups two tracks (0.096 um) apart.

.. list-table::
   :header-rows: 1
   :widths: 38 8 14 40

   * - pins
     - count
     - edge, layer
     - position (um)
   * - AXI read channel (``axi_ar*``, ``axi_r*``)
     - 303
     - south, M5
     - x = 148.4 to 229.6, under the window SRAMs
   * - ``clk`` and ``rst_n``
     - 2
     - south, M5
     - x = 230.028 and 230.22
   * - AXI write channel (``axi_aw*``, ``axi_w*``, ``axi_b*``)
     - 305
     - south, M5
     - x = 230.7 to 293.3
   * - ``pclk``, ``presetn`` and the APB ports
     - 83
     - west, M4
     - y = 2 to 125.6, facing the SW leg
   * - ``frame_start``, ``frame_ready`` and ``frame_done``
     - 3
     - west, M4
     - the same
   * - ``scan_en``, ``scan_in[13:0]`` and ``scan_out[5:0]``
     - 21
     - west, M4
     - the same
   * - ``scan_out[13:6]``
     - 8
     - west, M4
     - above the highest tile row, where the tile chains leave tile 15
   * - ``VDD`` and ``VSS``
     -
     - M9
     - straps every 10.8 um over the whole L

The positions, the layers and the edge counts (610 south, 115 west) are
derived in the specification (section Floorplan, Top), and the widths of the
ports are given in the interface document (section Top ports). The macro
routes signals on M2 to M7, and over the tiles on M7 only. Its power grid
uses M8 and M9, and the SoC grid connects to the M9 straps (section Power and
IR drop).

The notch must stay free for the compositor. The macro's LEF gives the
bounding box of the L as its SIZE, because the kit's technology LEF has no
OVERLAP layer that could describe the L itself. Its obstructions cover the L
only and leave the notch free on every layer, so the SoC floorplan must allow
the compositor inside the macro's box.

NoC bridge
----------

The engine has no ports for the AXI fields that never change. The bridge
drives them with the values in the interface document (section Top ports),
so every transaction is a 2-beat INCR burst of 32-byte beats with ID 0 and
all write strobes set. Because there is no RID or BID port, the bridge must
return read data and write responses in the order of the requests. The engine
keeps up to 32 read and 16 write bursts open, and every burst is 64 bytes at
a 64-byte aligned address, so none crosses a 4 KB boundary.

The bridge port must be reset by ``rst_n``, the engine's own reset, and must
drop every transaction that is open when it is asserted. The engine drops its
side at the same time, and after the reset neither side may answer a request
from before it (section Resets and start-up). From release 2.1 the engine's
``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid`` fall with the pin, so the
bridge sees none of them high at an edge that samples its reset low. The
macro's Liberty views carry that path as an arc from ``rst_n`` to each of the
three ports. The engine bounds it to 363 ps from pin to pin (112 ps at SS on
the routed top), and the SoC times it as the asynchronous path that it is.

A response other than OKAY does not stop the engine. It sets RD_ERR or WR_ERR
in STATUS, the frame completes, and software decides what to do with it.

Resets and start-up
-------------------

Each clock domain has its own active-low reset pin, which may change at any
time. The pin passes a two-stage synchronizer (``fie_reset_sync``) in its own
domain and then resets every control register synchronously. Registers that
hold only data have no reset. The tiles take the ``clk`` reset through the
same branch registers as the broadcast. The minimum lengths below are counted
in edges of the domain's own clock, so that clock must run while the pin is
low.

.. list-table::
   :header-rows: 1
   :widths: 14 10 18 58

   * - pin
     - domain
     - held low for at least
     - made up of
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles
     - 2 synchronizer stages, up to 4 branch stages to the tiles, the tile's
       own register of ``rst_n``, and 9 edges in which every tile clears its
       registers up to ``px_valid``
   * - ``presetn``
     - ``pclk``
     - 4 ``pclk`` cycles
     - 2 synchronizer stages and 2 edges with every ``pclk`` register in
       reset

The lengths and the behaviour of the ports edge by edge are specified in the
interface document (section Resets). Edge A0 is the first rising edge that
samples the pin low and R0 the first that samples it high again. The domain
acts on transfers at A0 and A1, resets its control registers at A2, acts on
no input from A2 to R1, and runs again from R2. Its valid and ready outputs
keep the values set at A1 through A2, are low from A3 to R2, and behave as in
operation from R3 on (``frame_ready`` once a configuration is held). From
release 2.1 the pin itself holds ``axi_arvalid``, ``axi_awvalid`` and
``axi_wvalid`` low from A0, as an AXI4 manager in reset must. A
handshake that the other side completes at A2 is dropped by the engine
together with every open transaction, and the NoC bridge must drop it as
well. An APB access whose setup phase is sampled before R2 waits with
``apb_pready`` low, is taken at R2 and completes at R3.

At power-up both pins are held low together, with both clocks running, for at
least their minimum lengths. The engine then holds no configuration, and
``frame_ready`` stays low until software has programmed and committed one
(section Software sequence). A reset of one domain alone has the effects
below (interface document, section Resets).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - what the engine does
   * - ``rst_n`` alone
     - The frame in progress stops without ``frame_done``, every open AXI
       transaction is dropped, and what the window, the tiles and the output
       SRAMs hold is discarded. The APB registers are untouched. The ``clk``
       side asks the ``pclk`` side for the last committed configuration, and
       if software has committed since the last ``presetn``, ``frame_ready``
       rises within about 10 ``pclk`` cycles after the pin rises, without any
       software action.
   * - ``presetn`` alone
     - Every APB register returns to 0, the last commit is forgotten, and a
       commit handshake in progress is dropped. A frame in progress runs to
       its end, and the ``clk`` side keeps its configuration for later
       frames. A later ``rst_n`` alone leaves the engine without a
       configuration until software commits again.
   * - both
     - The engine holds no configuration, and no ``frame_start`` is accepted
       until a commit has completed.

Software sequence
-----------------

Software programs the frame, commits it, waits for the commit to arrive, and
then lets the display controller start the frame.

#. Write SRC_A, SRC_B and DST (low and high halves), SRC_STRIDE, DST_STRIDE,
   SIZE, PHASE and THRESHOLD.
#. Write CTRL = 1 (COMMIT).
#. Read STATUS until COMMIT_BUSY = 0. CFG_VALID is then 1.
#. Signal the display controller to raise ``frame_start``.
#. After ``frame_done``, read STATUS and check RD_ERR and WR_ERR.

For a 1,920 x 1,920 pixel frame (120 x 120 regions) at the midpoint phase,
with frames in separate 32 MB windows of a 40-bit space:

.. list-table::
   :header-rows: 1
   :widths: 14 18 20 48

   * - address
     - register
     - value
     - meaning
   * - 0x010
     - SRC_A_LO
     - 0x0000_0000
     - frame A at 0x08_0000_0000
   * - 0x014
     - SRC_A_HI
     - 0x08
     -
   * - 0x018
     - SRC_B_LO
     - 0x0200_0000
     - frame B at 0x08_0200_0000
   * - 0x01C
     - SRC_B_HI
     - 0x08
     -
   * - 0x020
     - DST_LO
     - 0x0400_0000
     - output at 0x08_0400_0000
   * - 0x024
     - DST_HI
     - 0x08
     -
   * - 0x028
     - SRC_STRIDE
     - 0x0000_3C00
     - 1,920 records x 8 bytes = 15,360 bytes
   * - 0x02C
     - DST_STRIDE
     - 0x0000_1E00
     - 1,920 pixels x 4 bytes = 7,680 bytes
   * - 0x030
     - SIZE
     - 0x0077_0077
     - W - 1 = H - 1 = 119
   * - 0x034
     - PHASE
     - 0x80
     - *p* = 128
   * - 0x038
     - THRESHOLD
     - 0x0100
     - *T* = 256
   * - 0x000
     - CTRL
     - 0x1
     - COMMIT

Frame A then ends at 0x08_01C2_0000, below frame B, and the frame takes
14,400 regions x 528 cycles, 7.2 ms at 1.06 GHz, well inside the 22 ms of one
interpolated frame at 45 per second.

The configuration stays in force for every later frame, so a new phase alone
needs a write to PHASE, a commit and the wait for COMMIT_BUSY = 0. A commit
may be made while a frame runs, because it only takes effect at the next
accepted start. A COMMIT written while COMMIT_BUSY is 1 gets PSLVERR and is
ignored, and software must repeat it once the bit has cleared.

Frame handshake
---------------

The display controller starts each frame with ``frame_start`` and waits for
``frame_done``. It may raise ``frame_start`` at any time and hold it. A
request is taken at the ``clk`` edge where both ``frame_start`` and
``frame_ready`` are high, after which ``frame_ready`` is low until the frame
has finished. A controller that wants one frame drops ``frame_start`` after
that edge. One that keeps ``frame_start`` high gets one frame per
``frame_ready`` pulse, each with its own ``frame_done``. A request while
``frame_ready`` is low is ignored and not remembered, so the controller
should never count a request that it has not seen accepted.

The three signals are on ``clk`` with a budget of 330 ps outside the block in
each direction, and the controller must sit next to the west edge of the
macro.

Clocks
------

``clk`` and ``pclk`` are asynchronous to each other and enter on their own
pins. The port budgets of the interface document (section Port timing) count
from the mean clock arrival at the macro's registers, not from its clock
pins. The SoC's clock must therefore reach the NoC bridge, the display
controller and the APB side about as late after the macro's clock pin as it
reaches the macro's registers. The table gives that latency on the ECO'd top
of release 1.1 (run record "Release 1.1 from a clean checkout"), as the mean over the registers of each
clock with the SRAMs, the tiles and the clock gates left out. Release 1.0 had 334.1, 255.8 and 211.4 ps
on ``clk``. Early and late are the
arrivals under the 5% derates of sign-off. Every figure counts from the
clock's edge at the driving cell that the constraints put in front of the pin
(a BUFx4), so it includes the few ps from that cell to the pin.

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

The limits on these latencies are given in the specification (section Clock
trees). The figures change with every new clock tree, so ``make handoff``
measures them again on the routed top in the build folder and prints them in
its log, on the lines that begin with ``handoff clock``.

The project's own constraint files time each clock's ports against the
register whose arrival lies nearest that mean. They find it on the layout with
the sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``), which they
source. An SoC run has neither the procedures nor the macro's layout, so the
SoC reads the handed-off constraints instead. These stand alone and count
every port budget from the clock pins, with the reference register's arrival
at their corner written in as a number (section Hand-off set).

Scan
----

``scan_en`` = 1 selects scan shift, in which ``clk`` and ``pclk`` each run at
100 MHz from the tester. ``scan_en`` also drives the test enable of every
clock gate, in the top and in the tiles, so every gated clock runs during
shift. In functional operation ``scan_en`` must be 0, and ``scan_in`` is then
ignored. The chains are stitched in the layout only, and the RTL ties every
``scan_out`` to 0, so an SoC simulation on the RTL sees no chain.

A bit shifted in at ``scan_in[i]`` appears at ``scan_out[i]`` after as many
cycles of the chain's clock as the chain has flops, inverted where the table
says so (interface document, section Scan).

.. list-table::
   :header-rows: 1
   :widths: 24 8 12 10 46

   * - chain (``scan_in`` to ``scan_out``)
     - clock
     - flops
     - inverted
     - flops in the chain
   * - 0, 2 and 3
     - ``clk``
     - 1,132 each
     - no
     - the top's own
   * - 1
     - ``clk``
     - 1,196
     - no
     - the top's own, with the 64 ``clk`` flops of the hole count (release 1.1)
   * - 4
     - ``clk``
     - 1,130
     - no
     - the top's own
   * - 5
     - ``pclk``
     - 456
     - no
     - the top's own, with the 28 ``pclk`` flops of the hole count (release 1.1)
   * - 6 to 10 (tile chains 0 to 4)
     - ``clk``
     - 5,133 each
     - yes
     - 5,120 in the tiles (320 in each) and 13 retiming flops of the top
   * - 11 to 13 (tile chains 5 to 7)
     - ``clk``
     - 5,117 each
     - yes
     - 5,104 in the tiles (319 in each) and 13 retiming flops of the top

The top's own chains stay within one clock tree each. Tile chain *k* enters
at ``scan_in[6+k]``, passes tiles 0 to 15 in index order and leaves at
``scan_out[6+k]``. In every tile it ends in a lockup latch, which releases its
bit at the falling edge of ``clk`` and adds no cycle. The top puts a plain
flop on ``clk`` on every hop between tiles longer than 100 um and one more
after tile 15. Each flop passes its inverted output to the next, so the tile
chains, with an odd number of flops, invert at the ports. The longest load
takes 5,133 cycles, 51.33 us at 100 MHz.

The chains of the routed top were traced from port to port and flushed with
random bits in the simulator, and every chain returned its bits with no
mismatch (run record "Scan shift flush of the placed tile and top", ``make
scan-flush-mocoa_fie-routed``). The ECO'd top of release 1.1 was flushed the
same way (``make scan-flush-mocoa_fie-eco``, run record "ECO of release 1.1 on
the routed top"). The flush runs without cell delays, and hold
on the scan hops is timed by sign-off in both modes (specification, section
Scan). Repair may put an inverter on a hop, so the chains of a new layout
must be traced again before patterns are written for it. Capture with
``scan_en`` low was not simulated (the same record, section Not checked), and
the RTL testbench never raises ``scan_en``.

Power and IR drop
-----------------

The static IR drop may be at most 3% per rail, with 0.5% given to the tile and
2.5% to the top, and the drops of the two levels add (specification, section
IR drop). The figures are taken at 0.7 V on the sustained workload of the
testbench (``+test=workload``). The top's grid carries the current of
everything on it, so its analysis applies the power of each part at that
part's own supply pins.

.. list-table::
   :header-rows: 1
   :widths: 30 8 18 44

   * - part
     - count
     - power each
     - source
   * - ``fie_tile``
     - 16
     - 3.949 mW
     - the tile's own run on the workload at TT (run records "First whole
       sign-off of the routed tile" and "Top whole sign-off")
   * - window SRAM, ``fakeram_256x64``
     - 12
     - 4 mW
     - the requirement's figure, held in the locked limits (specification,
       section IR drop, and run record "Top whole sign-off")
   * - output SRAM, ``fakeram7_64x256``
     - 2
     - 6 mW
     - the same
   * - the top's own cells
     - 33,820
     - their activity on the workload
     - run record "Top clock tree closure"

The top's whole sign-off reports 188.9 mW for the macro on the workload at TT,
the only corner at which it measures power, and the same power loads both
rails in its IR analysis. ``make power-parts`` (``scripts/power_parts.py``)
splits it from the run's reports (run record "Release 1.0.1 from a clean
checkout"). The clock tree cells are the top's clock buffers and gates, with
the wires that they drive. The registers' own clock pins count with the
registers.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - part
     - power
     - share
   * - 16 tiles, each at its own run's 3.949 mW
     - 63.19 mW
     - 33%
   * - 14 SRAMs, power of their Liberty views
     - 41.98 mW
     - 22%
   * - 14 SRAMs, the specification's figures (12 x 4 mW + 2 x 6 mW)
     - 60.00 mW
     - 32%
   * - the top's clock tree cells
     - 3.12 mW
     - 2%
   * - the top's registers
     - 6.12 mW
     - 3%
   * - the top's other cells (logic, repair buffers and hold delay cells)
     - 14.50 mW
     - 8%
   * - total
     - 188.91 mW
     -

Sign-off counts each SRAM twice. It applies the specification's power for an
active SRAM, which already covers the whole memory, and adds the power that
the SRAM's Liberty view gives it on the workload. That view charges 1.345 pJ
to every clock edge, 2.85 mW an SRAM whether it is read or not, and 3.0 mW
with its leakage and outputs. Counted once, at the specification's figures,
the macro draws 146.9 mW, and the sign-off figure is 42.0 mW above it. The
drop falls less than the power, because the worst points are clock buffers
in the logic area, which the SRAMs' current reaches only in part.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - rail
     - top, as signed off
     - top, each SRAM counted once
     - summed with the tile, counted once
   * - VDD
     - 2.22% (15.5 mV)
     - 2.07% (14.5 mV)
     - 2.53%
   * - VSS
     - 2.24% (15.7 mV)
     - 2.08% (14.5 mV)
     - 2.50%

The drops counted once come from ``make ir-sram-estimate``
(``scripts/ir_sram_estimate.tcl``). It solves the top's grid in OpenROAD on
the signed-off run's layout, feed points and instance powers, once as
sign-off counts the SRAMs, which gives sign-off's figures at every node, and
once with each SRAM at the specification's figure alone. The locked limits
and the signed-off figures stay as they are, and the sign-off figures are
therefore pessimistic by 0.16 points of drop on each rail.


.. list-table::
   :header-rows: 1
   :widths: 10 14 22 18 18 18

   * - rail
     - feed points
     - drop in the top
     - drop in the tile
     - summed
     - limit, top and summed
   * - VDD
     - 171
     - 2.22% (15.5 mV)
     - 0.46%
     - 2.68%
     - 2.5%, 3%
   * - VSS
     - 162
     - 2.24% (15.7 mV)
     - 0.43%
     - 2.66%
     - 2.5%, 3%

The top's drops and the sums are from the run record "Top clock tree
closure", the tile's from "First whole sign-off of the routed tile". The sums
are made by ``make check-ir-sum``. The sum takes the
tile's worst point to lie under the top's worst point, the worst case that
can occur.

The figures assume a bump plan of the project's own, since no real package is
known. Each rail has a bump every 43.2 um in both directions, with VSS half a
pitch off VDD, and each bump's 16 um pad feeds the M9 strap of its rail under
it at three points. Bumps whose strap does not reach them, over the notch,
are left out, which gives 171 feed points on VDD and 162 on VSS, 333 in all
(run record "Top whole sign-off"). The points are listed in the ``[power]``
table of the top's sign-off configuration (``signoff/mocoa_fie.toml``), written
from the routed DEF by ``flow/mocoa_fie/bumps.py``.

The grid under the bumps has M8 and M9 straps every 10.8 um over the whole L,
the straps of the two rails 1 um apart. With the straps every 21.6 um the
memory block's SRAMs dropped VDD by 3.23% (specification, section Floorplan,
Top). If the SoC feeds the macro at fewer or more distant points, the top's
drop will rise above these figures, and the analysis must be repeated with
the SoC's own bump map.

SRAMs
-----

The macro holds fourteen single-port SRAMs of two masters from the kit. The
positions are lower left corners, R0 unless noted (specification, sections
Memories and Floorplan, Top).

.. list-table::
   :header-rows: 1
   :widths: 16 6 12 34 32

   * - master
     - count
     - size (um)
     - instances
     - position (um)
   * - ``fakeram_256x64``
     - 12
     - 16.72 x 42.0
     - ``u_window.g_pair[p].u_a_even.u_ram``, ``u_a_odd``, ``u_b_even`` and
       ``u_b_odd`` for *p* = 0 to 2, frame A in ``u_a_*`` and frame B in
       ``u_b_*``
     - Pairs 0, 1 and 2 at x = 148.392 and 169.722, 188.622 and 209.952,
       228.852 and 250.182, with the even SRAM mirrored (MY). Frame B at
       y = 17.280, frame A at y = 73.440.
   * - ``fakeram7_64x256``
     - 2
     - 33.25 x 46.8
     - ``u_output.u_sram_0.u_ram`` and ``u_output.u_sram_1.u_ram``
     - x = 279.126, y = 12.960 and 73.440, with the pins facing west

Both masters are abstracts of the kit, with a LEF view and a Liberty view at
the typical corner only, and no layout. The macro's GDS therefore holds each
as an empty cell of its LEF outline under the master's name, and the SoC must
merge in the memories' layout under the same cell names and pins. DRC and LVS
took the SRAMs as black boxes with their LEF pins (run record "Top whole
sign-off", section Not checked). The window SRAMs block only M1 to M4, and the
top's signals cross them on M5 to M7, so a memory layout that uses M5 or
above there would need the top to be routed again.

The Liberty views are characterized at 0.7 V and 25 C, with a clock-to-output
of 218 ps that is derated by 10% to 240 ps at the slow corner, and setup and
hold of 50 ps on every input (specification, section Memories). Every timing,
power and IR figure of the top rests on these views or on the requirement's
SRAM powers, and is an estimate. This covers the slack of every path into
and out of the SRAMs, the 283 SRAM inputs that carry a hold delay cell
(specification, section Cells), the SRAM powers of the table above, and the
top's IR drop. Once the memories' own views are available, the top's timing,
power and IR drop must be analysed again with them.

Hand-off set
------------

The SoC integration team receives one folder, which ``make handoff`` builds
from the routed levels in the build folder into ``build/handoff/set``
(``HANDOFF_DIR`` moves it). Every file in it is a copy or is derived from the
routed top when the target runs, and none is edited by hand. Since release 2.0
the files come from both levels of 2.0 (``build/2.0/fie_tile`` and
``build/2.0/mocoa_fie``) and the constraints of 2.0 (``constraints/2.0``, ``clk``
at 833 ps), and the manifest requires the SIGNOFF PASS of their runs under
the release bars, ``fie_tile-2.0`` and ``mocoa_fie-2.0``. ``make
handoff-1.2.1`` builds the set of release 1.2.1 from the tile of 1.2 and the
top of 1.2.1 (runs ``fie_tile-spares`` and ``mocoa_fie-metal``) into
``build/1.2.1/handoff/set``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - content
   * - ``mocoa_fie/mocoa_fie.gds``
     - the routed macro with its tiles merged in and the SRAMs as empty
       cells
   * - ``mocoa_fie/mocoa_fie.lef``
     - outline, pins and obstructions of the macro (section Pins)
   * - ``mocoa_fie/mocoa_fie_slow.lib``, ``mocoa_fie_typical.lib``,
       ``mocoa_fie_fast.lib``
     - timing models of the macro at SS, TT and FF
   * - ``mocoa_fie/mocoa_fie.v``, ``mocoa_fie/mocoa_fie.spef``
     - the routed netlist without fill, tap and decap cells, with the tiles
       as instances of ``fie_tile``, and its extracted parasitics
   * - ``mocoa_fie/mocoa_fie.func.slow.sdc`` and the five other files of
       this form
     - stand-alone constraints for each mode (func, shift) and corner (slow,
       typical, fast)
   * - ``fie_tile/fie_tile.gds``, ``fie_tile.lef``, ``fie_tile_slow.lib``,
       ``fie_tile_typical.lib``, ``fie_tile_fast.lib``, ``fie_tile.v``,
       ``fie_tile.spef``
     - the tile's views, for a rebuild of the tile at the top and for flat
       timing of the whole macro
   * - ``fie_tile/flow/fie_tile/slices.tcl``
     - the tile's slice-placement script, with the project files that it
       sources under their own paths (``flow/common/platform.tcl`` and
       ``flow/fie_tile/settings.tcl``)
   * - ``manifest.txt``
     - every other file with its size in bytes and SHA-256, the commit, and
       the sign-off runs that the set belongs to

The macro's LEF and Liberty views come from ``views-mocoa_fie``, each corner
in a session of its own, its GDS from ``gds-mocoa_fie`` and its netlist and
parasitics from ``route-mocoa_fie``. The tile's views come from
``views-fie_tile`` and ``gds-fie_tile``. The Liberty views leave ``scan_en``
free, so that they hold the shift arcs as well, and they leave out the path
exceptions with ``-through`` or ``-to``, which makes them tighter than the
macro's own constraints on those paths.

Manifest
~~~~~~~~

The manifest names the commit of the checkout and whether its working tree
was clean. For each level it records the verdict line of the last whole
sign-off run, which ``signoff-fie_tile`` and ``signoff-mocoa_fie`` leave in
``build/signoff``, with the verdict and length of the run from its report. A
level counts as signed off when the last line of its log is SIGNOFF PASS, the
log was written by the run that left the report, the report says PASS, and
every layout, view and constraint file that the run judged is still the
same. A run started by hand, outside those targets, leaves an older log in
place, which therefore does not count. Otherwise the manifest says what is missing, its
last line says that the set is not for hand-off, and the target fails.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

We write the handed-off constraints from the project's constraint files, read
on the routed netlist with its parasitics in OpenROAD, as sign-off reads
them. They keep the clocks, the uncertainties and derates, the drivers and
loads, the false paths and the maximum delays. They hold ``scan_en`` at the
mode's value, which the project's files do only under sign-off, and they
propagate the clocks. In func ``scan_en`` is held at 0 on its port. In shift
it is held at 1 on its loads, as described below. Only the port budgets change
form.
The project's files count them from the reference register that their SDC
procedures find on the layout, and the handed-off files count them from the
clock pins, with that register's arrival added to each input delay and taken
from each output delay.

The arrival differs by corner, so there is one file per mode and corner, and
the SoC pairs each with the Liberty view of the same corner. SDC has no
standard way to give one value per corner, and a virtual clock with a latency
of its own would change how the ports relate to the macro's clocks, so we
did not put the three corners into one file.

The timer that signed the macro off takes the reference register's late
arrival for a ``-max`` delay and its early arrival for a ``-min`` delay, for
inputs and outputs alike, and the handed-off files do the same.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - project's budget D
     - handed-off delay
   * - input, ``-max``
     - D + late arrival
   * - input, ``-min``
     - D + early arrival
   * - output, ``-max``
     - D - late arrival
   * - output, ``-min``
     - D - early arrival

For example, the frame signals have 330 ps outside the block in each
direction and 0 ps as their minimum. In the set of release 2.1, at SS in
func mode, the reference register of ``clk`` has its clock 341.0 ps early and
392.9 ps late, so ``mocoa_fie.func.slow.sdc`` gives ``frame_start`` an input
delay of 722.9 ps (``-max``) and 341.0 ps (``-min``), and ``frame_done`` an
output delay of -62.9 ps (``-max``) and -341.0 ps (``-min``). The output
delays are negative because the SoC register that captures ``frame_done`` has
its clock later than the macro's pin. For outputs this is the sign-off
timer's way and not the most pessimistic one. A timer that took the early
arrival for an output's ``-max`` delay would leave the macro 51.8 ps less at
SS.

A path bound that ignores clock latency needs one more change. The timer
leaves the reference register's arrival out of such a bound where a port
delay names the register, but not once that arrival is part of the delay's
value. A bound on paths that end at an output therefore takes the same
arrival off its value in the handed-off files, the late one for
``set_max_delay`` and the early one for ``set_min_delay``. At an input the
timer counts the reference's arrival with either form, so the start of a
bound needs no change. In release 2.1 one bound is concerned, from ``rst_n``
to ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid``. It is 833 ps in the
project's func file, which leaves 363 ps from pin to pin with the valids'
470 ps output delay. In ``mocoa_fie.func.slow.sdc`` it is 440.1 ps against an
output delay of 77.1 ps (470 ps less the late arrival of 392.9 ps), which
leaves the same 363 ps. The bounds of the clock crossings and those from
``presetn`` and ``rst_n`` alone time no path to an output and keep their
values. A bound to a clock, or one without ``-to``, that timed such a path
would stop the script, because a part of it given to ports would outrank
other exceptions.

In shift mode ``scan_en`` is held at 1 on the select pins of the scan flops
and on the tiles' ``scan_en`` pins, and not on its port, so that the test
enables of the clock gates stay free. The kit's clock gate (ICG) gives its
rising clock arc only as an arc without a condition, beside a falling arc
whose condition is ENA or SE. With 1 on SE that condition is true, OpenSTA
disables the arc without a condition, and the gate passes no rising edge.
Release 1.0 held ``scan_en`` on the port, and OpenROAD then left 3,282
endpoints of the top (the registers behind its 16 gates) and 1,504 of the
tile untimed in shift, under the project's files and the handed-off ones
alike. Sign-off timed them with either form (run record "Release 1.0.1 from
a clean checkout"). A free SE pin passes the clock as in func mode, and every
endpoint is now timed in both modes at every corner. The read-back of the set
fails on any untimed endpoint, with the handed-off files and with the
project's.

One gate, the commit gate of the configuration crossing, runs on ``pclk``, so
``scan_en``, a tester input on ``clk``, reaches its SE pin as a crossing.
``scan_en`` does not change during shift, and the gate's setup and hold checks
on SE are disabled in the shift files (``set_disable_timing -from CLK -to SE``
on ``u_cfg_cdc.u_commit_gate.u_icg``). The fifteen gates on ``clk`` keep their
SE checks against the tester's 3 ns.

In both modes the reference register lies within 0.6 ps of the mean of the
section Clocks, and the shift files give the same arrivals as the func files.
The files follow the register, as sign-off does.

Output delays in the router's own report
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's final report of the top gives every output less slack than
sign-off: 9.8 to 46.1 ps less setup slack at SS (median 40.3 ps, and about
18 ps on the APB outputs and ``frame_done``), and up to 29.1 ps less hold
slack at FF (median 20.7 ps). Both read the same constraint files, with
``-reference_pin`` on each port delay, and the two timers read that option
differently. Sign-off's timer counts a ``-max`` output delay from the
reference register's late arrival and a ``-min`` one from its early arrival.
The router's timer treats the reference as a capturing clock path. For setup
it takes the early arrival and gives back the pessimism of the part of the
tree that the launching register shares with the reference (CRPR), and for
hold it takes the late arrival less that. The path from
``u_wr_mgr.g_lane[3].wdata_q[9]`` to ``axi_wdata[105]`` at SS shows the terms.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - term
     - sign-off
     - router
     - router less sign-off
   * - reference register
     - ``u_seq.read_address_q[6]``
     - ``u_wr_mgr.aw_column_q[6]``
     - -1.2 ps
   * - its arrival, as taken
     - late, 360.6 ps
     - early, 309.6 ps
     - -47.7 ps
   * - CRPR
     - 0
     - 10.7 ps
     - +10.7 ps
   * - parasitics and delay calculation
     - sign-off's extraction
     - the flow's
     - -2.9 ps
   * - output delay, uncertainty
     - 470 ps, 28 ps
     - 470 ps, 28 ps
     - 0
   * - slack
     - 228.4 ps
     - 187.3 ps
     - -41.2 ps

The handed-off files reproduce sign-off's figures. They are written in
OpenROAD, the timer that signed the macro off, which takes the late arrival
for ``-max`` and the early one for ``-min``. With the arrival written into
each delay, no reference pin is left for another timer to read its own way. On
the handed-off SPEF their port slacks equal those of the project's files
within 0.001 ps on all 380 outputs, at SS setup and FF hold. Against
sign-off's own run they differ only by the extraction, by a median of 3.0 ps
at SS setup and 0.8 ps at FF hold. The handed-off SPEF is the flow's, which
gives the vias no resistance, where sign-off sets them before it extracts.

Read-back check
~~~~~~~~~~~~~~~

The last step of ``make handoff`` reads the set back as the SoC team would,
with ``scripts/check_handoff.py``: the views and constraints in fresh
OpenROAD sessions, one for each mode and corner, and the GDS with KLayout.
The target fails if any part fails, and a part that can't run (a missing
file, a view that can't be read, a session that stops) fails as well.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - part
     - passes when
   * - manifest
     - every listed file is there as a copy with its size and SHA-256, no
       other file is, and both levels are signed off
   * - pins
     - the LEF, the three Liberty views and the netlist's top module have
       the same signal pins with the same directions, bus bits counted one
       by one
   * - sdc
     - each handed-off file reads on the netlist, with the Liberty views of
       the kit's cells, the SRAMs and the set's tile, without any warning,
       and ``check_setup`` finds no port without a delay and no other gap
       that the project's own constraints do not have
   * - slack
     - in each mode and at each corner, every port's worst setup and hold
       slack on the routed netlist with its parasitics is within 1 ps of its
       slack under the project's constraints
   * - gds
     - the top cell holds as many instances of each master as the netlist
       does, and the 16 tile instances reference a tile cell with layout

The slack part reads the project's constraint files and the sign-off
command's SDC procedures, so it runs in the project and not at the SoC. On
the routed top of release 1.0 (52ec239) the slacks of all 725 ports agreed to
within 0.001 ps in both modes and at all three corners (run record "Release
1.0 from a clean checkout").

The fault case follows the clean read-back. It damages a copy of the set
(``tests/cases/handoff_faults.py``) with a Liberty pin whose direction is
flipped, a netlist without one of its instances, a LEF cut short, an SDC that
names a port that does not exist, one without the output delays of
``frame_done``, one with an input delay 5 ps off, the tile cell emptied in
the GDS, the tile's parasitics deleted and the top's verdict taken out of the
manifest. The read-back must fail on each with a message that names it, and
the target checks every message. ``make handoff-faults`` runs the fault case
alone on a set already built.

Building and checking
---------------------

``make ci`` is the test command, and CI calls it through ``.ci/run`` after
installing its packages. For both levels it checks the project against the
locked limits, the RTL sources, the testbench, coverage and mutants with the
sign-off command (``signoff run --only lock,design,bench,coverage,mutants``).
It then runs the tile's flow through global placement with the tile's
equivalence check against the RTL and its floorplan and scan check, the top's
placement and floorplan check, the sign-off command's early check (``signoff
run --early``) on each placed level, the four-state reset check, and the scan
flush of both placed netlists. On a fresh clone with an empty HOME it took 9
min 28 s at 91b4961 and 10 min 34 s at fbdb6f4.

Since 5f63302 ``make ci`` first makes the patched trees of 1.1, 1.2, 1.2.1
and 2.0, and then runs its steps in three lanes side by side: the flows of the
released levels and of 2.0 with the released benches, the benches of the
patched tops of 1.1 and 1.2, and those of 1.2.1 and 2.0 with their reset
checks and error runs. Each lane has build folders and a simulator cache of
its own, runs every step of its list, and writes a log that ``make ci``
prints in full at the end, with a line that counts the steps of all lanes;
the target fails if any step failed. On a fresh clone of 5f63302 with an empty
HOME the 27 steps passed in 18 min 16 s, against 33 min 37 s one after
another at d544fec.

Outside CI, ``make signoff`` rebuilds every level from a clean checkout, from
synthesis to GDS, the tile first, since the top is built on the tile's views
and its sign-off needs the tile's pass on the same GDS. It runs the whole
sign-off of the tile and of the top, each of which passes only on SIGNOFF
PASS, and then the project's own checks on the routed levels. These are the
equivalence of the routed tile with its RTL, the routed tile's slice and
floorplan check, the scan flush of both routed netlists, flat timing of the
whole macro, the clock tree targets, the summed IR drop, the SLVT share, and
the four-state reset check on the RTL. On a fresh clone of 91b4961 it passed
all 11 steps in 52 min 22 s, with SIGNOFF PASS at both levels and every figure
equal to the recorded ones (run record "Sign-off of every level from a clean
checkout"). ``make signoff SIGNOFF_FLAGS=--release`` gives both whole runs the
sign-off command's release bars, under which nothing may be open and the
figures must equal the recorded ones.

Since release 1.1, ``make signoff`` builds the released top as release 1.0.1
did and checks that both layouts equal that release's
(``make check-release-1.0.1``), then applies the ECO (``make eco-mocoa_fie``,
specification, section ECO of release 1.1), and runs the whole sign-off and the
project's own checks on the ECO'd top instead of the released one
(``signoff-mocoa_fie-eco``, ``flat-timing-mocoa_fie-eco``,
``scan-flush-mocoa_fie-eco``, ``check-clock-eco``, ``check-ir-sum-eco``,
``ir-sram-estimate-eco``, ``check-slvt-eco``, ``check-reset-x-eco``). CI adds
the patched design's bench, coverage and mutants (``bench-mocoa_fie-eco``) and
its reset check. The steps of release 1.0.1 stay as ``make signoff-1.0.1``.
From a clean checkout of release 1.1 the 13 steps passed in 73 min 48 s (run
record "Release 1.1 from a clean checkout"). Those steps stay as
``make signoff-1.1``.

Since release 1.2, ``make signoff`` checks that the layouts of releases 1.0.1
and 1.1 are rebuilt unchanged (``check-release-1.0.1``,
``check-release-1.1``), applies the ECO of 1.2 to both levels
(``make spares-fie_tile spares-mocoa_fie``), and runs the whole sign-off and
the project's own checks on both levels of 1.2: ``signoff-fie_tile-spares``,
``check-fie_tile-spares-routed``, ``scan-flush-fie_tile-spares``,
``signoff-mocoa_fie-spares``, ``flat-timing-mocoa_fie-spares``,
``scan-flush-mocoa_fie-spares``, ``check-spares``, ``check-clock-spares``,
``check-ir-sum-spares``, ``ir-sram-estimate-spares``, ``check-slvt-spares``,
``check-reset-x-spares`` and ``holes-benches``. CI adds the bench, coverage
and mutants of the design of 1.2 (``bench-mocoa_fie-spares``), its reset check
and the hole counter's unit benches. From a clean checkout of release 1.2 the
15 steps passed in 108 min (run record "Release 1.2 from a clean checkout").

Since release 1.2.1, ``make signoff`` also checks the layouts of 1.2
(``check-release-1.2``), applies the metal-only fix of 1.2.1 to the top of 1.2
and checks it against the sums of 1.2.1 (``check-release-1.2.1``), and runs
the whole sign-off of the tile of 1.2 and the top of 1.2.1 with their own
checks. Since release 2.0 it then lays both levels of 2.0 out anew at 833 ps
and runs their whole sign-off (``signoff-fie_tile-2.0``,
``signoff-mocoa_fie-2.0``) and the project's own checks on them
(``flat-timing-2.0``, ``scan-flush-2.0``, ``check-spares-2.0``,
``check-clock-2.0``, ``check-ir-sum-2.0``, ``ir-sram-estimate-2.0``,
``check-slvt-2.0``, ``check-lef-pins-2.0``, ``check-reset-x-2.0`` and
``grade-benches``). CI adds the bench, coverage and mutants of both levels of
2.0 (``bench-mocoa_fie-2.0``, ``bench-fie_tile-2.0``), the flow of 2.0 through
global placement (``place-fie_tile-2.0``, ``place-mocoa_fie-2.0``) and the
tile's equivalence proof there (``equivalence-fie_tile-2.0``). ``make
signoff-2.0`` runs the steps of 2.0 alone.

Since release 2.1, ``make signoff`` rebuilds the layouts of 1.0.1 to 2.0 and
checks them against their sums (``check-release-1.0.1`` to
``check-release-2.0``), then lays both levels of 2.1 out anew and runs their
whole sign-off (``signoff-fie_tile-2.1``, ``signoff-mocoa_fie-2.1``) and the
project's own checks on them (``check-fie_tile-routed-2.1``, the slice, scan
and chain targets of the routed tile, ``flat-timing-2.1``, ``scan-flush-2.1``,
``check-spares-2.1``, ``check-clock-2.1``, ``check-ir-sum-2.1``,
``ir-sram-estimate-2.1``, ``check-slvt-2.1``, ``check-lef-pins-2.1``,
``check-reset-x-2.1``, ``power-benches``, ``power-units`` and
``steady-power-compare``, which measures the logic over the steady window on
the layouts of 1.2.1, 2.0 and 2.1). The sign-off runs of 1.2.1 and 2.0 stay
``make signoff-1.2.1`` and ``make signoff-2.0``. CI runs a fourth lane for 2.1:
the bench, coverage and mutants of both levels (``bench-mocoa_fie-2.1``,
``bench-fie_tile-2.1``), its reset check and error runs, the unit benches of
the tile's gating, and the flow of 2.1 through global placement with the
tile's equivalence proof, the placed checks of both levels
(``check-fie_tile-2.1``, ``check-mocoa_fie-2.1``) and the early sign-off of
both (``early-fie_tile-2.1``, ``early-mocoa_fie-2.1``); the flow steps of 2.0
left CI, and its benches stay. On a fresh clone of 3090fdf with an empty HOME
all 36 steps passed in 26 min 3 s. The top's early check of 2.1 reads the
finished layout, since the placed top is laid out from the sources without
the fixes.

``make handoff`` then builds the hand-off set from both levels of 2.1 and
reads it back (section Hand-off set); ``make handoff-2.0`` builds that of 2.0. It fails unless both levels' sign-off logs in
``build/signoff/`` end in SIGNOFF PASS and come from the runs behind the set.

In both targets every step runs even when an earlier one fails, the last line
counts the failures, and the target fails if any step does. Each step is also
a make target of its own, and builds go to ``build/``, which is not committed.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - step
     - ``fie_tile``
     - ``mocoa_fie``
   * - synthesis
     - ``synth-fie_tile``
     - ``synth-mocoa_fie``
   * - placement
     - ``place-fie_tile``
     - ``place-mocoa_fie``
   * - clock trees
     - within ``route-fie_tile``
     - ``cts-mocoa_fie``
   * - routing and extraction
     - ``route-fie_tile``
     - ``route-mocoa_fie``
   * - GDS
     - ``gds-fie_tile``
     - ``gds-mocoa_fie``
   * - LEF and Liberty
     - ``views-fie_tile``
     - ``views-mocoa_fie``
   * - whole sign-off
     - ``signoff-fie_tile``
     - ``signoff-mocoa_fie``
   * - bench, coverage and mutants
     - ``bench-fie_tile``
     - ``bench-mocoa_fie``
   * - early check of the placed level
     - ``early-fie_tile``
     - ``early-mocoa_fie``
   * - floorplan check
     - ``check-fie_tile``, ``check-fie_tile-routed``
     - ``check-mocoa_fie``
   * - equivalence with the RTL
     - ``equivalence-fie_tile``, ``equivalence-fie_tile-routed``
     -
   * - scan flush
     - ``scan-flush-fie_tile``, ``scan-flush-fie_tile-routed``
     - ``scan-flush-mocoa_fie``, ``scan-flush-mocoa_fie-routed``

The checks of the whole macro are ``flat-timing-mocoa_fie``, ``check-clock``
(clock tree targets), ``check-ir-sum`` (summed IR drop, which also fails a
top run whose levels check did not pass), ``ir-sram-estimate`` (the top's
drop with each SRAM counted once, section Power and IR drop), ``check-slvt``
(SLVT share) and ``check-reset-x`` (four-state reset check). The four-state
simulation of every bench run is ``make -f tools/sim.mk sim``.

Sign-off figures
----------------

The figures are from each level's whole sign-off run, on extracted parasitics
with 5% OCV, setup at SS and hold at FF. TNS is 0 wherever WNS is positive.
The tile's column is from the run record "First whole sign-off of the routed
tile" and the top's from the run record "Top clock tree closure". The release
runs of 52ec239 and of c14a67b gave the same figures at both levels under the
release bars (run records "Release 1.0 from a clean checkout" and "Release
1.0.1 from a clean checkout"). The area of the L is derived
in the specification (section Floorplan, Top), and sign-off records the area
of its box.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - figure
     - ``fie_tile`` (d730a2e)
     - ``mocoa_fie`` (layout of 9047792)
   * - func: setup WNS at SS, hold WNS at FF
     - +25.6 ps, +11.0 ps
     - +32.4 ps, +11.9 ps
   * - shift: setup WNS at SS, hold WNS at FF
     - +1,846 ps, +11.0 ps
     - +151.4 ps, +11.9 ps
   * - setup and hold TNS, both modes
     - 0, 0
     - 0, 0
   * - DRC outside the stock classes, stock-class markers
     - 0, 15,967
     - 0, 179,318 (on 281 of 1,404 windows)
   * - global route overflow, router markers
     - 0, 0
     - 0, 0
   * - die, cell area
     - 65.016 x 48.870 um, 1,924 um2
     - L of 534.384 x 255.15 um (102,261 um2, a box of 136,348 um2), 5,313
       um2 of the top's own cells
   * - utilization
     - 63.5%
     - 49.9% of the top's free rows
   * - power, workload at TT
     - 3.95 mW
     - 188.9 mW, each tile at its own run's 3.95 mW
   * - static IR drop, VDD and VSS
     - 0.46%, 0.43%
     - 2.22%, 2.24%
   * - whole run
     - 15 min, 8 GB
     - 15 min
