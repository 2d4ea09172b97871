Hand-off of release 2.1
=======================

The first hand-off of release 2.1, at commit 2724cf9, failed its read-back on three port slacks (run record
"Release 2.1 from a clean checkout", section Hand-off). This record gives the cause, the mend in
``flow/mocoa_fie/handoff_sdc.tcl`` (commit 3090fdf) and the release run that made the set again. The layouts,
the sign-off runs and ``constraints/2.1`` are unchanged. Every top figure rests on the SRAMs' typical-only
views and is an estimate.

Cause
-----

The stand-alone constraints count each port budget from the clock pin, with the reference register's arrival
folded into the delay's value. That is exact for a path timed from one clock edge to another. The bound from
``rst_n`` to ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid`` is a ``set_max_delay 833
-ignore_clock_latency``, and the timer leaves the reference register's arrival out of it only where the
output delay names the register. With the arrival inside the delay's value, the bound grew by the register's
late arrival, 392.9 ps at SS. The worst path of ``rst_n`` then became the path to its synchronizer and the
worst path of each valid the path from its register::

   FAIL slack func slow: axi_arvalid setup slack is 176.019257 ps with the handed-off constraints and 154.527100 ps with the project's
   FAIL slack func slow: axi_awvalid setup slack is 168.301758 ps with the handed-off constraints and 156.065292 ps with the project's
   FAIL slack func slow: rst_n setup slack is 297.059357 ps with the handed-off constraints and 154.527145 ps with the project's

A case of four cells in OpenSTA (two buffers on the clock, one flop, a buffer from an input to an output),
timed once with ``-reference_pin`` on every port delay and once with the delays moved to the clock pin, showed
which ends need a change. Under bounds with ``-ignore_clock_latency`` the slacks of the input-to-output path,
the input-to-register path and the register-to-output path, for ``set_max_delay`` and ``set_min_delay``,
were equal in both forms only once each bound that ends at an output had the reference's late (max) or early
(min) arrival taken off its value. At an input the timer counts the reference's arrival in both forms
(``input external delay 470.00`` at 511.91 ps, with the clock at the register 41.9 ps late).

Mend
----

The script now takes each bound with ``-ignore_clock_latency`` whole (``write_sdc`` continues it over several
lines) and changes its value by the arrival of the clock of each output that it names. A bound that names
outputs of two clocks is split into one bound per clock, each naming ports as before, so that its rank
against other exceptions stays. A bound to a clock, or without ``-to``, is kept where it times no path to an
output whose delay moved, and the script stops where it does. In 2.1 the bound to the valids changes and the
other four are kept:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - bound from ``rst_n`` to the three valids
     - SS
     - TT
     - FF
   * - ``clk`` reference register, late arrival
     - 392.9 ps
     - 303.9 ps
     - 252.8 ps
   * - value in the handed-off func file, before
     - 833.0 ps
     - 833.0 ps
     - 833.0 ps
   * - value in the handed-off func file, after
     - 440.1 ps
     - 529.1 ps
     - 580.2 ps
   * - ``rst_n`` setup slack with the handed-off file before the mend
     - 297.1 ps
     - 319.6 ps
     - not read
   * - ``rst_n`` setup slack after the mend, and with the project's file
     - 154.5 ps
     - 230.7 ps
     - 271.5 ps
   * - ``axi_arvalid`` setup slack with the handed-off file before the mend
     - 176.0 ps
     - not read
     - not read
   * - ``axi_arvalid`` setup slack after the mend, and with the project's file
     - 154.5 ps
     - 228.7 ps
     - 258.3 ps

The figures before the mend are those of the release run of 2724cf9 at SS and of the fault case below at TT,
whose damage restores the old value. The figures after it are from the development build, whose layouts equal
the release run's.

In the development build, the six files read back with all 725 ports' setup and hold slacks equal to those of
the project's files within 0.001 ps. A probe added two bounds to a scratch copy of ``constraints/2.1`` (a
``set_max_delay 600`` from ``clk`` to ``frame_done`` and ``apb_pready``, and a ``set_min_delay 50`` to
``frame_ready`` and ``apb_pslverr``), which moved ``frame_done``'s setup slack to -4.6 ps and the two hold
slacks to 123.4 and 298.9 ps at SS. Each bound was split by clock, and the six files read back equal again. A
second probe with a bound from ``clk`` to ``clk`` stopped the script on the path to ``axi_wdata[82]``, as it
must. Neither probe is committed.

The fault case of the read-back gains one damage: in ``mocoa_fie.func.typical.sdc`` the bound to the valids
gets the late arrival back (529.1 to 833.0 ps), and the read-back fails it::

   FAIL slack func typical: rst_n setup slack is 319.583832 ps with the handed-off constraints and 230.651474 ps with the project's

Release run
-----------

The runs below were made in a fresh clone of 3090fdf beside the project's checkout, with an empty build
folder, an empty HOME and all environment cleared but PATH, FLOW_HOME and PDK_ROOT.

``make signoff SIGNOFF_FLAGS=--release`` passed 20 of 20 steps in 99 min 58 s::

   == signoff-fie_tile-2.1 passed in 1790 s
   == signoff-mocoa_fie-2.1 passed in 3106 s
   SIGNOFF PASS fie_tile-2.1: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mocoa_fie-2.1: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS steady window: logic 70.921 mW in build/power_window/2.1, at most 95.782 mW of build/power_window/1.2.1

Releases 1.0.1 to 2.0 were rebuilt equal to their sums, and the layouts of 2.1 equal those of 2724cf9
(tile ``10_fill.def`` c0ed0c9b..., top ``final.def`` bc65e008...). Both sign-off runs gave the figures of
2724cf9 (tile setup +12.3 ps, hold +11.5 ps, 2.545 mW; top +2.2 ps, +10.6 ps, own cells 22.56 mW), and their
record checks passed against ``runs/signoff.csv`` (18 of 18 and 21 of 21). Every own check of 2.1 passed with
its fault case failing (flat timing func +1.1 ps setup at SS and +9.8 ps hold at FF).

``make handoff`` then passed in 456 s. The manifest is ready (23 files, commit 3090fdf, a clean working tree,
both runs as release runs, 40 of 40 and 34 of 34 signed-off files unchanged), the clock latencies are those
of 2724cf9, and the read-back passed 15 of 15::

   handoff bound func slow: set_max_delay -ignore_clock_latency -from [get_ports {rst_n}] -to [list [get_ports {axi_arvalid}] [get_ports {axi_awvalid}] [get_ports {axi_wvalid}]] 833.0000, 440.138 ps in the file to axi_arvalid, axi_awvalid, axi_wvalid
   PASS slack func slow: 725 ports, 1424 finite setup and hold slacks equal to those of the project's constraints within 0.000 ps (axi_rlast, hold)
   PASS slack func typical: 725 ports, 1424 finite setup and hold slacks equal to those of the project's constraints within 0.000 ps (apb_paddr[11], setup)
   PASS slack func fast: 725 ports, 1424 finite setup and hold slacks equal to those of the project's constraints within 0.001 ps (apb_prdata[24], setup)
   read-back of /work/rel36/build/handoff/set: 15 passed, 0 failed

The fault case failed 13 of its 15 checks, each damage with its expected message, the new one among them.
The set of 3090fdf is the hand-off set of release 2.1.

CI
--

``make ci`` through ``.ci/run`` on a second fresh clone of 3090fdf with an empty HOME, after the hand-off::

   == early-mocoa_fie-2.1 passed in 148 s
   ci: 36 of 36 steps passed, 0 failed, in 1563 s
