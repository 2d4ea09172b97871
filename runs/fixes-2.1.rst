Fixes of release 2.1: AXI4 valids in reset, checks in scan shift, checks of the layouts
=========================================================================================

Release 2.1 as first released (commit 9413b7e) had two faults in its RTL, and two required checks had never
run on its layouts (specification, section Release 2.1: power recovery of speed grade 2.0, subsections AXI4
valids in reset, Checks in scan shift and Checks of the layouts). These runs were made in the development
build on a machine laid anew, whose first build of 2.1 from 2657c94 gave the layouts of 9413b7e again (tile
``10_fill.def`` c0ed0c9b..., top ``final.def`` 841da235...). Every top figure rests on the SRAMs'
typical-only views and is an estimate.

Faults and mends
----------------

The three AXI4 valids took their reset from ``clk_rst_n``, which acts at A2. With a channel held, the bench's
new test ``reset_valids`` showed it at once on the RTL of 2.1::

   ERROR 471.029 ns, cycle 500: AR channel held, rst_n low 191 ps after an edge: axi_arvalid is 1 at A0
   ERROR 471.972 ns, cycle 501: AR channel held, rst_n low 191 ps after an edge: axi_arvalid is 1 at A1
   ERROR 472.915 ns, cycle 502: AR channel held, rst_n low 191 ps after an edge: axi_arvalid is 1 at A2

``eco/fixes-2.1.patch`` masks the three ports with the ``rst_n`` pin after their registers. The hole counter
takes the register, so the raw reset reaches no register but its synchronizer; sign-off's crossing check
passed on every layout below. In scan shift every clock gate is open, and the output register's check fired
in all sixteen tiles four edges after ``scan_en`` rose (``px_data changed without px_valid``); the check now
waits while ``scan_en`` is 1 and for two edges after. In the simulator and in Verilator both new tests fail
on the RTL of 2.1 and pass on the patched RTL, and the combined run of the design file fails on the top's
mend alone at the tile's check. No other assertion fired in shift over seeds 1, 2, 3, 5, 7 and 9 and shifts
of 200 to 3,000 cycles.

The first design file listed the two tests as runs of their own, 13 in all, and sign-off's design check
failed it (``bench/runs: 13 runs (at most 12)``); they now run as one, ``reset_valids_scan_shift``.

Constraints
-----------

The path from ``rst_n`` to the valids meets the NoC's 470 ps output budget, which left no room for the 470 ps
input delay of ``rst_n`` under the specification's longest bound of 943 ps. ``constraints/2.1`` counts
``rst_n`` from the ``clk`` edge at its pin, bounds it to the synchronizer by 833 - 470 = 363 ps (the old
bound) and to the valids by 833 ps (363 ps from pin to pin), and holds it at 1 in shift. Sign-off's early
check passed (``timed by set_max_delay alone, with no port budget: presetn, rst_n``).

Layout trials of the top
------------------------

Each trial was judged by sign-off's slack, clocks and electrical checks and by the own clock and spare
checks, on the routed top.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - top
     - setup, hold
     - sign-off clocks
     - own checks
   * - new layout with the mask
     - -13.7 ps, +12.1 ps
     - port registers +45.5 ps (41.65)
     - not run; the miss is the half-cycle hop from tile 4 to tile 5
   * - the same, chain output buffers FIRM
     - +46.0 ps, +11.8 ps
     - passed
     - two collector registers 81.6 um from a spare flop, so the plan was made again
   * - FIRM, plan made again
     - +21.8 ps, +11.2 ps
     - passed
     - skew off the ports 96.1 ps (70), tiles 88.1 ps apart (50), SRAM lead -9.0 ps (listed -0.4), one spare
       12.6 um off its cluster (10)
   * - buffers free, plan made again
     - -22.4 ps (flow)
     - not run
     - output port registers +47.5 ps (41.7)
   * - FIRM on the stacked hops only
     - +16.8 ps (flow)
     - not run
     - SRAM lead -25.3 ps, output port registers +44.8 ps
   * - released layout with the ECO stage
     - +2.2 ps, +10.6 ps
     - passed
     - every target as in 9413b7e

In the first new layout, the legalizer of the later stages had moved 82 of the 128 buffers at the tiles'
``scan_out`` pins by over 5 um, one 60 um round tile 4, where the repair then buffered the detour; the
half-cycle hop from tile 4 to tile 5 missed by 13.7 ps. Holding those buffers FIRM cured the hop but filled
the strip between the east arm's upper tiles and the notch, and each new layout moved the top's tree by tens
of picoseconds, as small netlist changes have done since 2.0. None met every target, so the top of 2.1 keeps
the routed layout of 9413b7e up to detailed route (rebuilt exactly from the sources without the fixes and the
constraints of 2.0) and takes the mask by the ECO stage ``eco/reset_valids.tcl``: four new cells (an inverter
on the buffered ``rst_n`` and a NOR2 at each port buffer), two inverters removed, every other cell locked and
only the changed nets routed. The stage's own timing::

   eco timing axi_arvalid setup from rst_n: arrival 110.5 ps, slack 252.5 ps
   eco timing axi_arvalid setup from u_rd_mgr.arvalid_q$_DFFE_PP_/QN: arrival 373.3 ps, slack 179.1 ps
   eco timing axi_arvalid hold from u_rd_mgr.arvalid_q$_DFFE_PP_/QN: arrival 173.8 ps, slack 40.1 ps
   eco timing axi_wvalid setup from rst_n: arrival 112.1 ps, slack 250.9 ps

The FIRM setting and the second spare plan were taken back. The tile's netlist did not change with the
patch, so its layout is that of 9413b7e.

Checks of the layouts
---------------------

The tile's placed and routed checks read build ``build/fie_tile`` (the tile of 1.0.1) whatever build they
were run for; they now read their own. On the tile of 2.1 the routed check passed every target, with 1,760
of 1,760 slice registers in their slices, and the placed check found the utilization at 63.7% against the
63% that the 58% target allows (2.0: 62.8%), listed up to 64.0%. The top's placed check knew no retiming
flops at the ends of the top's chains, which 2.0 added, and now takes them where the build's settings put
them; it then found the clk chains 1,145 x 4 and 1,142 flops, 3 apart against 2, listed up to 3. Both
fault cases fail their new targets (600 extra buffers; chain 1's end flop taken away). The same tile check
on the placed tile of 2.0 fails its scan target, 147 scan enables behind CKINVDC inverters that it does not
trace; 2.0 is not released again, and that is left as it is.
