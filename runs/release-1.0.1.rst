Release 1.0.1 from a clean checkout
===================================

Release 1.0.1 closes faults of the 1.0 hand-off at their causes. The RTL and the layouts of both levels
are those of release 1.0. The shift constraints, the GDS writer, the hand-off constraint writer and
read-back, and the summed IR check changed, and an IR estimate with each SRAM counted once was added.

Untimed endpoints in scan shift
-------------------------------

Release 1.0 held ``scan_en`` at 1 on its port in the shift constraints. The kit's view of the clock gate
(ICGx*) has three arcs from CLK to GCLK: a falling arc with the condition ``ENA + !ENA*SE``, a falling
arc with ``!ENA*!SE``, and an arc with no condition that carries both edges. With SE held at 1 the first
condition is true, OpenSTA disables the arc with no condition ("Disabled by constant"), and the gate
passes only the falling edge. For ``u_wr_mgr.g_lane[0].u_gate.u_icg`` in OpenROAD::

   SE logic=1 is_clock=0
   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 20.54:22.72
     v -> v 20.79:23.41
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 20.79:23.41

The registers behind the gate, which trigger on the rising edge, then had no clock. The shift
constraints now hold ``scan_en`` at 1 on the SE pins of the 6,086 scan flops and on the 16 tiles'
``scan_en`` pins, and leave the 16 gates' SE pins free. The commit gate, on ``pclk``, would see
``scan_en`` as a crossing from ``clk``, and sign-off's constrained check failed on it with a false path
(``clk to pclk: no bound on the paths to u_cfg_cdc.u_commit_gate.u_icg/SE``). Since ``scan_en`` does not
change during shift, that gate's setup and hold checks on SE are disabled in shift instead. The other
fifteen gates keep their checks on SE against the tester's 3 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - untimed endpoints in OpenROAD (``check_setup``)
     - scan_en held on the port
     - scan_en held on its loads
   * - top, shift, SS and FF
     - 3,282
     - 0
   * - tile, shift, SS and FF
     - 1,504
     - 0
   * - top and tile, func, SS and FF
     - 0
     - 0

Sign-off timed these paths with either form. One of them, from ``u_wr_mgr.g_lane[0].wdata_q[20]`` to the
scan input of ``wdata_q[5]``, at FF in shift:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - timer and constraints
     - hold slack
     - setup slack at SS
   * - sign-off, scan_en on the port (release 1.0 run)
     - 23.7 ps
     - 9,847.3 ps
   * - sign-off, scan_en on its loads
     - 23.7 ps
     - 9,847.3 ps
   * - OpenROAD on sign-off's FF SPEF, scan_en on the port
     - no path
     - no path
   * - OpenROAD on sign-off's FF SPEF, scan_en on its loads
     - 23.7 ps
     -

The hand-off read-back now fails on any gap that ``check_setup`` finds, with the handed-off files and
with the project's. Its fault case adds ``set_case_analysis 1 [get_ports {scan_en}]`` to one shift file,
and the read-back failed on it (``FAIL sdc mocoa_fie.shift.fast.sdc: unconstrained endpoints ...``).

Power and IR drop
-----------------

``make power-parts``, run on this record's sign-off runs, splits the top's 188.9 mW::

   power part: 16 tiles at 3.949 mW: 63.19 mW
   power part: 14 SRAMs, Liberty power: 41.98 mW
   power part: 14 SRAMs, macro_mw: 60.00 mW
   power part: clock tree cells: 3.12 mW
   power part: registers: 6.12 mW
   power part: other cells: 14.50 mW
   power parts: 188.91 mW in all, sign-off 188.91 mW; 146.93 mW with each SRAM counted once

The SRAMs' Liberty views add 41.98 mW to the specification's 60 mW, almost all of it the 1.345 pJ that
each view charges to every clock edge. ``make ir-sram-estimate`` solves the
top's grid on the sign-off run as sign-off counts, which gives sign-off's figures at every node, and with
each SRAM at the specification's figure alone::

   IR_ESTIMATE rail=VDD case=spec sram_mw=60.000 total_mw=146.928 worst_mv=14.458 drop_pct=2.0654 at=clkbuf_2_1__f_clk
   IR_ESTIMATE rail=VDD case=liberty+spec sram_mw=101.981 total_mw=188.909 worst_mv=15.544 drop_pct=2.2206 at=clkbuf_2_1__f_clk
   IR_ESTIMATE rail=VSS case=spec sram_mw=60.000 total_mw=146.928 worst_mv=14.542 drop_pct=2.0774 at=clkbuf_3_2__f_clk
   IR_ESTIMATE rail=VSS case=liberty+spec sram_mw=101.981 total_mw=188.909 worst_mv=15.654 drop_pct=2.2363 at=clkbuf_3_2__f_clk

The case as sign-off counts gave the same voltage as sign-off's own drop file on every one of its 169,113
rows, on each rail, when the script was first run on the release 1.0 run; here its worst figures again
equal sign-off's.
Summed with the tile's 0.46% and 0.43%, the drops counted once are 2.53% and 2.50%.

The run at 125.6 mW
-------------------

The failed top run that reported 125.6 mW had failed its levels check (``fail fie_tile: no run of its
own has judged this GDS``), because make had streamed the tile's GDS again after the tile's sign-off and
the new file differed in its dates. Without a passing levels check sign-off counts each tile by its
Liberty view alone, which has no power (note ``the power of fie_tile, fakeram7_64x256, fakeram_256x64 is
only what Liberty and power.macro_mw state``). The difference, 63.28 mW, is the 16 tiles at 3.955 mW.
Its power and IR items passed on that figure, and the run failed on levels. Two changes close it. The
GDS is now written without dates, and two streams of one database give equal sums (tile
``5c377816...``, top ``26071637...``, each streamed twice, and again through make with the DEF touched in
between). The summed IR check now fails a top run whose levels check did not pass, and its new fault
case, drops within limits with levels failed, fails it::

   FAIL top: its drop leaves out the tiles' power, levels check fail: no run of its own has judged this GDS

Sign-off's behaviour is as its help describes and its verdict was FAIL, so no item was listed against it.

Output delays in the two timers
-------------------------------

The router's final report gives the outputs 9.8 to 46.1 ps less setup slack at SS than sign-off (median
40.3 ps) and up to 29.1 ps less hold slack at FF (median 20.7 ps). The terms of one path, and which figure
the handed-off files reproduce, are in the integration notes (section Hand-off set, Output delays in the
router's own report).

Closest paths that carry function
---------------------------------

Sign-off's closest paths of the top in func mode are scan paths. The tile's view times its scan input
whatever ``scan_en`` holds, and a scan input keeps its hold check in func mode. The closest paths that
carry function were found in OpenROAD on sign-off's netlist and SPEF with the func constraints, leaving
out the tiles' ``scan_in`` pins, the scan flops' SI pins and the lockup latches. OpenROAD gave sign-off's
own closest slacks to 0.01 ps.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - check
     - closest path, as sign-off reports it
     - closest path that carries function
   * - setup, SS
     - +32.4 ps, ``g_tile[9]`` ``scan_out[4]`` (falling edge) to ``g_tile[10]`` ``scan_in[4]``
     - +57.0 ps, ``u_bcast.g_branch[2].data_q[101]`` to ``g_tile[15]`` ``bc_a1[37]``, the broadcast
       of a source pixel through an inverter and 14 repair buffers
   * - hold, FF
     - +11.9 ps, ``u_bcast.g_branch[2].data_q[239]`` to the SI pin of ``data_q[47]``
     - +17.0 ps, ``u_out_collect.write_data_q[228]`` to ``u_output.u_sram_0`` ``wd_in[228]``

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` ran on a fresh clone of c14a67b, with an
empty ``build/`` and an empty HOME. Every step passed, in 63 min 26 s::

   == signoff-fie_tile passed in 1084 s
   == equivalence-fie_tile-routed passed in 8 s
   == check-fie_tile-routed passed in 3 s
   == scan-flush-fie_tile-routed passed in 4 s
   == signoff-mocoa_fie passed in 2489 s
   == flat-timing-mocoa_fie passed in 57 s
   == scan-flush-mocoa_fie-routed passed in 16 s
   == check-clock passed in 12 s
   == check-ir-sum passed in 1 s
   == ir-sram-estimate passed in 130 s
   == check-slvt passed in 1 s
   == check-reset-x passed in 1 s
   12 passed, 0 failed

   SIGNOFF PASS fie_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mocoa_fie: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports say ``release: true``, and each run passed its record check against ``runs/signoff.csv``,
which had been renewed for the shift constraints (timed endpoints 10,388 to 10,420 in the tile and 38,530
to 38,545 in the top, exceptions 14 to 16 in the top). The layouts are those of release 1.0: the tile's
``10_fill.def`` and the top's ``final.def`` have the same SHA-256 as the build that release 1.0 was
signed off on (``028d0391...`` and ``e2517d26...``). Every figure equals release 1.0's. Setup at SS and
hold at FF are +25.6 ps and +11.0 ps in the tile, and +32.4 ps and +11.9 ps in the top (shift +151.4 ps
and +11.9 ps). Power is 3.95 mW and 188.9 mW, and the top's drop is 2.22% and 2.24%. Flat timing gave
+13.6 ps (func) and +148.2 ps (shift) at SS and +11.6 ps at FF in both modes. The release 1.0 record gave
+13.6 ps for both modes, which held only for func. The clock check met every target as before (skew off
the ports 58.0 ps, mean latency 357.3 ps). The summed drop is 2.68% and 2.66%, and the SLVT shares are
4.5%, 11.3% and 5.6%. Each own check failed on its fault case, the summed IR check on both.

``make handoff`` then took 7 min 21 s::

   manifest: 23 files, 229332323 bytes, commit c14a67b, working tree clean
   manifest status: ready for hand-off
   read-back of build/handoff/set: 15 passed, 0 failed
   read-back of build/handoff/fault/set: 3 passed, 12 failed
   handoff fault case: every damage failed the read-back

Each of the six constraint files read back with every port constrained and every endpoint timed, and
with port slacks equal to the project's constraints within 0.001 ps. The GDS of the tile and of the top
in the set have the SHA-256 ``5c377816...`` and ``26071637...``, the same as two streams of the same
databases made earlier in another build folder. The clock latency that the SoC must match is unchanged
(``clk`` registers' mean, func: 334.1 ps at SS, 255.8 ps at TT, 211.4 ps at FF), and the shift files now
give the same arrivals as the func files.

Not checked
-----------

The runs took the locked limits from the machine's copy and used the machine's installed tools and kit.
The handed-off SPEF is the flow's extraction, which gives the vias no resistance, and it differs from
sign-off's by a few ps on the port slacks. The power breakdown and the IR estimate cover TT and the one
workload that sign-off uses.
