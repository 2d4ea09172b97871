Scan shift flush of the placed tile and top
===========================================

``make scan-flush-fie_tile`` and ``make scan-flush-mocoa_fie`` shift random bits through every chain of
the placed netlists and compare what comes out. OpenROAD reads the placed DEF
(``build/fie_tile/6_place.def``, and ``build/mocoa_fie/placed.def`` with the tile and SRAM LEFs), traces
each chain from ``scan_in[k]`` to ``scan_out[k]`` and writes the netlist. The trace passes buffers and
inverters, counts every flop (an SDFH through SI, or a plain DFFHQN through D), passes lockup latches,
and at the top counts each tile as its traced tile chain. It stops the run on a fork, a dead end, a loop,
the wrong port, tiles out of index order, or a scan flop on no chain.

The simulator then runs the netlist with the kit's cell models and their timing paths off, from an
unknown state, with ``scan_en`` at 1 and ``clk`` and ``pclk`` at 100 MHz (``pclk`` 2.5 ns behind). The
kit models only its RVT cells, so the LVT and SLVT cells use renamed copies written to
``build/checks/cells``. The top takes the placed tile netlist for all 16 tiles and the project's SRAM
models. Each chain gets a pseudo-random bit at every falling edge of its clock, and its output is strobed
1 ns before each rising edge. The bit taken at rising edge n must be out before edge n + length, inverted
when the chain has an odd number of flops. Every chain shifts the longest chain's length plus 128 bits.

Chains
------

The tile's chains end in a lockup latch, which adds no cycle. At the top, each tile chain passes three
registers of the top's own: one on the hop from tile 1 to tile 2 and one from tile 7 to tile 8, where the
chain crosses between the legs, and one after tile 15 beside ``scan_out[13:6]``. So each is three flops
longer than its 16 tiles and inverts. The table is from the last run.

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - flops
     - inverted
     - bits compared
     - mismatches
   * - fie_tile
     - 0 to 4
     - 320
     - no
     - 128 each
     - 0
   * - fie_tile
     - 5 to 7
     - 319
     - yes
     - 129 each
     - 0
   * - mocoa_fie
     - 0 to 3
     - 1,132
     - no
     - 4,119 each
     - 0
   * - mocoa_fie
     - 4
     - 1,130
     - no
     - 4,121
     - 0
   * - mocoa_fie
     - 5 (``pclk``)
     - 428
     - no
     - 4,823
     - 0
   * - mocoa_fie
     - 6 to 10
     - 5,123 (16 x 320 + 3)
     - yes
     - 128 each
     - 0
   * - mocoa_fie
     - 11 to 13
     - 5,107 (16 x 319 + 3)
     - yes
     - 144 each
     - 0

An earlier placement of the top, with only the register after tile 15 (5,121 and 5,105 flops), passed
in the same way.

All 2,557 scan flops of the tile and all 6,086 of the top lie on the traced chains. Of the chain hops,
1,350 of 2,549 in the tile and 2,412 of 6,080 at the top join flops on different clock nets (behind
different clock gates), and none lost or repeated a bit.

Fault cases
-----------

Each fault case edits the database after the trace, so the flush still expects the intact chains.
``tests/cases/scan_flush_tile_cross.tcl`` crosses tile chains 2 and 3 at their 161st flop, which keeps
both at 320 flops and mixes their data. ``tests/cases/scan_flush_top_cut.tcl`` lets tile chain 3 skip
tile 7, so top chain 9 is 320 flops short. Both fail, and the simulator exits 1::

   chain 2: 320 flops, not inverted, 448 bits in, 128 compared, 64 mismatches from bit 321
   chain 3: 320 flops, not inverted, 448 bits in, 128 compared, 64 mismatches from bit 321
   chain 9: 5123 flops, inverted, 5251 bits in, 128 compared, 63 mismatches from bit 5123
   SCAN FLUSH FAIL

Cause and fix
-------------

The first top run failed on all eight tile chains, whose outputs stayed unknown. The top's placement
stage moves ``scan_out[6+k]`` to the new chain-end register, and the net from tile 15 keeps the name
``scan_out[6]``. OpenROAD's ``write_verilog`` wrote that net as the port bit, so tile 15 and the port
buffer both drove ``scan_out[6]``::

   DFFHQNx1_ASAP7_75t_R scan_out_retime_0 (.CLK(clk),
       .D(scan_out[6]),
   ...
   assign scan_out[6] = net135542;

The netlist script now renames a net that carries a port's name without being on that port before it
writes the netlist. The router's own ``placed.v`` names it ``net_scan_out_6_`` and is not affected.

.. list-table::
   :header-rows: 1

   * - run
     - tile chains at the top
     - top chains 0 to 5
   * - netlist as written
     - 8 of 8 fail, unknown
     - pass
   * - nets renamed
     - pass
     - pass

Run times
---------

On three pinned cores, from a clean ``build/checks``:

.. list-table::
   :header-rows: 1

   * - step
     - fie_tile
     - mocoa_fie
   * - trace and netlist
     - 0.7 s
     - 2.7 s
   * - flush
     - 0.3 s
     - 2.8 s
   * - flush of the fault case
     - 0.3 s
     - 2.6 s

The three targets together, with the reset check, took 10.9 s.

Routed netlists
---------------

``make scan-flush-fie_tile-routed`` and ``make scan-flush-mocoa_fie-routed`` trace the chains again on
the routed DEFs (``10_fill.def`` of the tile, ``final.def`` of the top) and shift them with their clock
trees and hold cells, the top with the routed tile's netlist in all 16 tiles. Every tile chain at the
top now carries 13 retiming flops of the top's own (5,133 and 5,117 flops), since placement puts one on
every hop between tiles longer than 100 um. On the routed top of e205a9e::

   chain 0: 1132 flops, not inverted, 5261 bits in, 4129 compared, 0 mismatches
   chain 5: 428 flops, not inverted, 5261 bits in, 4833 compared, 0 mismatches
   chain 6: 5133 flops, inverted, 5261 bits in, 128 compared, 0 mismatches
   chain 13: 5117 flops, inverted, 5261 bits in, 144 compared, 0 mismatches
   routed mocoa_fie flush with scan_flush_top_cut.tcl: SCAN FLUSH FAIL as it must
   chain 9: 5133 flops, inverted, 5261 bits in, 128 compared, 63 mismatches from bit 5133

Every chain of both routed levels returned its bits with no mismatch, and the routed tile's fault case
failed as the placed one did. The run took 1.7 s after a trace of a few seconds.

Not checked
-----------

The flush ran without delays, on placed netlists with ideal clocks. It shows that the chains shift as
traced, not that they meet hold with a clock tree or that the lockup latches are needed. The routed runs
carry the clock trees and hold buffers but still no delays, so they show the order of the chains and
not their hold margins, which sign-off times in shift mode. The placed top's run uses the placed tile
netlist. Capture with ``scan_en`` low was not run.
