Top whole sign-off
==================

The routed top (``runs/mocoa_fie-route.rst``) went through five whole runs of
``signoff run signoff/mocoa_fie.toml``, each after the tile's own whole run, on five pinned cores. The
configuration reads the routed DEF, the GDS merged with the tile's, the tile's three timing views and its
GDS, and takes power from the workload run. The sixteen tiles count with the 3.949 mW of their own run,
the window and output SRAMs with the 4 and 6 mW of the locked limits. Each supply is fed at bumps 43.2 um
apart on each rail, VSS half a pitch off VDD, at three points along the M9 strap under each 16 um pad
(333 points, written from the routed DEF by ``flow/mocoa_fie/bumps.py``). No real package is known, so
this bump plan is our assumption.

First run
---------

The first run failed seven checks::

   FAIL  structure    3 of 6 items passed, 51 s
   FAIL  equiv        5 of 6 items passed, 360 s
   FAIL  electrical   11 of 13 items passed, 405 s
   FAIL  rtl          5 of 6 items passed, 725 s
   FAIL  ir           1 of 2 items passed, 971 s
   FAIL  levels       0 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - item
     - figure
     - cause and fix
   * - structure: constant_output
     - 12 outputs, ``axi_araddr[5:0]``, ``axi_awaddr[5:0]``
     - Every burst is 64 bytes and aligned, so these bits are always 0. Listed under ``[[allow]]`` with
       that reason.
   * - structure: unread_input
     - ``axi_rlast``
     - Every read burst has two beats, which the read manager counts. Listed with that reason.
   * - structure: drivers
     - 8 nets, ``scan_out[13:6]``
     - The tile's net at the chain end kept the port's name after the port moved to the retiming flop,
       so the netlist drove the port twice. The net is now renamed when the flop goes in.
   * - equiv, rtl: macros
     - 96 of 6,406 tile inputs, the tiles' ``scan_in``
     - The hop flops feed these pins in the layout only. A tile's flops read ``scan_in`` only while
       ``scan_en`` is 1, so the functional comparison holds the pins at 0 with ``scan_en``
       (``[[inserted]]``).
   * - electrical: slew, func and shift, SS
     - 14 pins over 320 ps, worst 361 ps at scan enable pins of broadcast branch 1
     - The enable tree was repaired at placement only, and its routed wires ran longer. Slew and load are
       now repaired on the global routes with ``scan_en`` free and a 40% margin.
   * - ir: drop/VDD
     - 3.23% (22.6 mV) at a frame B window SRAM of pair 1, against the top's 2.5%
     - The memory block's 60 mW of SRAMs were fed over M8 and M9 straps every 21.6 um. They now stand
       every 10.8 um.
   * - levels
     - no tile run had judged the tile GDS
     - The tile's GDS was rewritten after its own run. The tile's next whole run passed on it, and the
       top was merged again with that GDS.
   * - record
     - no row in ``runs/signoff.csv``
     - The next runs were made with ``--record``.

The router's checker had found none of these, and routing, slack, clocks, DRC and LVS passed.

Second run
----------

All seven were cleared, and one check failed that had passed before::

   FAIL  clocks       14 of 16 items passed, 470 s
           fail port_skew/func/SS/clk: 0.055369 ns (at most 0.04715),
           u_bcast.g_branch[0].data_q[133]$_DFF_P_/CLK at 0.3942, mean 0.3388; 1 of 616 port registers over

That register is the first of top chain 0, so ``scan_in[0]`` makes it a port register, and the new
placement had put it on a late leaf. The clock tree stage now moves every register on a port path that
lies more than 25 ps off the mean to a nearby tree net that meets it, after the tree and again on the
global routes (7 registers moved). A run of ``--only clocks,slack,electrical`` then passed clocks.

Third run
---------

Every check passes on the layout. The run ends in FAIL only because the pending list still holds rows
for the first run's failures, and sign-off fails a row under which nothing fails::

   FAIL  structure    7 of 8 items passed, 32 s
           fail pending/*: nothing fails under the pending row mocoa_fie:structure: remove the row

The same holds for ``equiv:macros``, ``rtl:macros``, ``electrical`` and ``ir:drop/VDD``. Those rows
must go.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - first run
     - third run
     - limit
   * - setup WNS, SS, worst mode (ps)
     - +9.7
     - +66.4 (func), +127.4 (shift)
     - 0
   * - hold WNS, FF (ps)
     - +8.2
     - +2.2
     - 0
   * - clock slew at TT (ps)
     - 37.0
     - 38.2
     - 60
   * - port register skew (ps)
     - 21.0
     - 27.2
     - 47
   * - static IR drop, VDD (%)
     - 3.23
     - 2.18 (15.2 mV)
     - 2.5
   * - power (mW)
     - 124.8 (tiles by their views)
     - 187.8, of which tiles and SRAMs 165.2
     -
   * - slew pins over the limit
     - 14
     - 0
     - 0
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
     -
   * - placed cells, cell area (um2), utilization (%)
     - 36,433, 5,431, 50.0
     - 34,749, 5,295, 49.9
     -

A whole run took 36 minutes (2,162 s), set by DRC, which runs beside the other checks, and its largest
process held 8.5 GB.

Fourth run: no pending rows
---------------------------

With the pending rows removed, the same layout (e825a00) gave::

   SIGNOFF PASS mocoa_fie: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal the third run's, and the summed drop with the tile's own run is 2.64% on VDD and 2.54%
on VSS.

Fifth run: hold repaired to 10 ps
---------------------------------

Hold was met by 2.2 ps at FF, on a scan hop of the read manager, with eleven ends under 10 ps and the
SRAM paths resting on typical views. The route stage now repairs hold to 10 ps on the extracted wires
(e205a9e, route record "Hold repaired to 10 ps"). The new figures moved past the 2% of the recorded
ones (cell area by 94.5 um2), so they were first recorded by a run of the checks that give them
(``--only placement,routing,slack,power,exceptions,constrained --record``, 5 minutes), and the whole run
at 04adb47 then compared against them::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1952 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mocoa_fie: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - fourth run (e825a00)
     - fifth run (04adb47)
     - limit
   * - setup WNS, func / shift, SS (ps)
     - +66.4 / +127.4
     - +54.8 / +103.3
     - 0
   * - hold WNS, func and shift, FF (ps)
     - +2.2
     - +11.0
     - 0
   * - clock slew at TT (ps)
     - 38.2
     - 38.2
     - 60
   * - port register skew, SS / FF (ps)
     - 23.6 / 27.2
     - 23.2 / 26.8
     - 47
   * - static IR drop, VDD / VSS (%)
     - 2.18 / 2.11
     - 2.18 / 2.11
     - 2.5
   * - power (mW)
     - 187.8
     - 188.2
     -
   * - DRC markers outside the stock classes, in them
     - 0, 178,571
     - 0, 180,054
     -
   * - placed cells, cell area (um2), utilization (%)
     - 34,749, 5,295, 49.9
     - 36,381, 5,389, 49.9
     -

The closest setup path of the fifth run is the tile chain hop from tile 9 to tile 10 (+54.8 ps), and
the closest hold end is a scan input in the configuration crossing (+11.0 ps). Shift is closest on the
bound of ``presetn`` to its synchronizer. The fifth run's figures are those in ``runs/signoff.csv``.

Not checked
-----------

The fakeram SRAMs have no layout in the kit, so DRC and LVS take them as black boxes with their LEF
pins, and their timing rests on typical views with a 10% derate, so every path through them is an
estimate. The kit has no antenna rules and no LVS deck, so LVS traced metal and vias to the cells' pins
and extracted no device. The DRC deck ran on 281 of the die's 1,404 windows, and the markers of the 15
rules that stock blocks break too are not judged. The top is timed by the tile's views, not flat. Paths
inside the tiles and across their pins are timed flat by the project's own script (run record "Flat
timing of the routed hierarchy"). The bump plan is ours, and the SRAM and
tile powers are the locked and the tile's own figures.
