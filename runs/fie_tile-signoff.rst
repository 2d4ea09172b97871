First whole sign-off of the routed tile
=======================================

``make signoff-fie_tile`` runs every check of ``signoff/fie_tile.toml`` on the routed tile: the
synthesized netlist, the filled DEF (``10_fill.def``) and the merged GDS. Power comes from the top's
bench run ``test=workload``, measured on tile 0. The static drop is fed at 54 points a net on the tile's
M6 straps, where the top's M7 pairs (one every 10.8 um) would cross them. The figures below are those of
the record run, which wrote the tile's rows of ``runs/signoff.csv``.

Verdict
-------

::

   SIGNOFF OPEN fie_tile (not signed off): 25 passed; open: rtl; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record

The one open check is rtl, listed in ``signoff/pending``. A whole run took 14 min 50 s on four cores and
about 8 GB of memory.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS at SS, func (shift)
     - +25.6 ps (+1,846 ps), TNS 0
   * - hold WNS at FF, func and shift
     - +11.0 ps (at SS +34.1 ps)
   * - mean clock arrival at SS, TT, FF
     - 130, 95, 76 ps
   * - register skew, port registers off the mean
     - 9.5 ps, 4.2 ps (at most 47 ps)
   * - clock slew at TT
     - 28.7 ps (at most 60)
   * - cell area, utilization
     - 1,924 um2 without taps, 63.5% of the core with taps
   * - wire, vias, router violations
     - 71,619 um, 130,772, 0
   * - DRC, LVS
     - 0 markers outside the 11 rules that stock blocks break (15,967 there), LVS clean
   * - power at TT on the workload
     - 3.95 mW (internal 2.61, switching 1.33, leakage 0.013, clock 0.72)
   * - static drop
     - VDD 0.46% (3.25 mV), VSS 0.43% (2.98 mV), limit 0.5%

The setup path is again the scaler's 9 x 9 product, ``u_in_reg.phase_q[4]`` to
``u_scale.step_x_q[1][6]``. The hold path is a scan hop between two gated store entries, from
``u_store_a.entry_q[13][5]`` to the SI pin of ``u_store_b.entry_q[3][5]``, whose clock gates sit 15 ps
apart in the tree. The worst drop of both rails is at a clock leaf buffer, ``clkbuf_leaf_0_clk`` at
(23.4, 9.5), which lies between two M6 straps.

Failures and their causes
-------------------------

The first run failed four checks:

::

   FAIL  structure    6 of 7 items passed
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": bc_first
   ERROR rtl          0 of 1 items passed
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2;
           read_verilog: yosys exited with 1: rtl/tile/fie_tile_scale.sv:32: ERROR: syntax error,
           unexpected TOK_CONSTVAL
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: bc_last
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for fie_tile: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - check and item
     - figure
     - cause
     - fix
   * - structure, unread_input
     - 1 input, bc_first
     - The tile starts every region from an empty store, because draining clears each entry, so it
       needs bc_last and never reads bc_first. The port stays, as it is part of the broadcast.
     - listed under ``[[allow]]`` with that reason
   * - electrical, port_buffers
     - 1 port, bc_last
     - bc_last reaches the AND with bc_valid ahead of the input register, with no buffer at the pin.
     - placement buffers every input that reaches logic (bc_last, bc_valid, scan_en)
   * - rtl
     - the check could not run
     - Yosys keeps ``u_store_a.entry_q`` and ``u_store_b.entry_q`` as memories, because their 16
       entries are written under 16 gated clocks, and its plain Verilog reader stops at the
       ``return`` of the scaler's clamp function. The fix is in the store RTL, with each entry's
       register declared in its own generate block.
     - open, in ``signoff/pending``
   * - record
     - no row
     - the tile had never been recorded
     - one run with ``--record``

The second run failed only rtl and record, and the record run then ended open on rtl alone.

.. list-table::
   :header-rows: 1

   * - run
     - failed
     - setup WNS
     - hold WNS
     - drop (VDD)
     - power
   * - first (placed at 0.70, hold margin 8 ps)
     - structure, rtl, electrical, record
     - +21.4 ps
     - +7.9 ps
     - 0.39%
     - 3.97 mW
   * - second, and record run
     - rtl (record in the second)
     - +25.6 ps
     - +11.0 ps
     - 0.46%
     - 3.95 mW

What stands in for the open check
---------------------------------

The equiv check proves the routed netlist equal to the synthesized one, and the flow proves the placed
and the routed netlists equal to the RTL with scan_en held at 0 (``make equivalence-fie_tile-routed``). The
scan outputs are compared by neither, since the RTL ties them low. Instead the routed netlist is flushed
through all eight chains (``make scan-flush-fie_tile-routed``), and every chain returns its bits with no
mismatch across the hold cells on its hops.

Not checked
-----------

The tile has no macro, no antenna rules apply on this kit, and levels is a check of the top. Power is
at TT without glitches, since the workload runs without cell delays. The feed points of the drop
assume the tile sits on the top's strap grid. A run of power and ir with every feed point moved by half
the top's strap pitch (5.4 um) read 0.463% on VDD and 0.418% on VSS, the same worst cell, so the
tile's drop does not hang on where the top places it. It is within 8% of the tile's limit.

Second whole run, after the store rewrite
-----------------------------------------

The rtl check could not read the store because its 16 entries were elements of one array written under
16 gated clocks, which the reader keeps as a memory. At commit 4402c34 each entry became a register of
its own in its generate block, read by the drain through an array of wires, and the slice script and
the tile check follow the new names (``u_store_a.g_entry[k].entry_q[i]``) from d730a2e. The placement
and routing came out the same, so every figure above holds. The whole run at d730a2e then ended::

   PASS  rtl          6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS fie_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

It took 15 min 20 s on four cores. The pending row of the rtl check is removed. The mutant draw moved
with the RTL text and caught 30 of 30 and 20 of 20.
