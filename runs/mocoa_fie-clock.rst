Top clock tree closure
======================

The signed-off top (04adb47, layout of e205a9e) met timing with 6,635 hold delay cells, 18% of its cells,
and a ``clk`` register skew of 118 ps at SS. This record takes the tree apart by the causes of those
cells and rebuilds the top with each fix, through ``make route-mocoa_fie gds-mocoa_fie`` and then the
whole sign-off run, flat timing and the routed scan flush. The delay cells are counted by class in the
clock report (``flow/mocoa_fie/clock_report.tcl``): a cell's class is where its chain of buffers and
delay cells ends (a scan input, a tile pin, an SRAM pin or an output port) or else where it begins (an
input port, or logic). Every top was routed from the same placed database.

Causes
------

- Scan hops, 2,862 cells. Placement stitches the chains by location before the tree exists, so most hops
  joined flops on different leaves, and each such hop had to hold against the skew between two leaves
  plus the OCV of their unshared clock paths.
- Output ports, 611, and input ports, 491. A port's budget counts from the register at the mean clock
  arrival, and its hold check charges the OCV of both clock paths without credit for their common part:
  10% of some 230 ps at FF, about 23 ps, with 8 ps of uncertainty on top.
- Tile pins, 780, and logic, 1,524. The tiles' trees and the top's part at the root, so the broadcast
  into the tiles carries the OCV of nearly the whole latency; the top's own register paths cross leaves.
- SRAM inputs, 367. Each SRAM input needs 50 ps of hold in the typical-only views.

Attempts
--------

A trunk designed from the floorplan (four versions, not carried on). A root buffer at the ``clk`` port,
one branch with a BUFx24 every 120 um to a driver in the channel between each leg's two tile rows, a
driver over each tile column and a buffer below each tile pin, with the top's registers on taps of
their own (main, clock gates, input and output ports, and one per leg for the broadcast branches and
retiming flops in the channels), each with the builder's tree below it, and BUFx4 delay chains that brought
every column and tap up to one aim:

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 16 20

   * - version
     - delay cells
     - top registers, SS
     - tiles' registers, SS
     - routed setup, hold
   * - 1: trunk buffers legalized by the placer
     - 5,438
     - 334 to 467 ps
     - 404 to 457 ps
     - +42.5, +8.3 ps
   * - 2: trunk buffers held on their sites
     - 3,465
     - 311 to 514 ps
     - 419 to 468 ps
     - +11.1, +10.1 ps
   * - 3: regional taps, ports 25 ps off the mean
     - 3,482
     - 271 to 456 ps
     - 390 to 447 ps
     - -24.4, +10.1 ps
   * - 4: one common aim for columns and taps
     - 3,292
     - 316 to 455 ps
     - 423 to 475 ps
     - +13.7, +10.2 ps

Version 4 failed flat timing: setup -18.1 ps at SS on 34 input-port paths and hold -21.3 ps at FF on 17
output-port paths, because the tiles' registers, which dominate the flat mean, lay 33 ps after the top's.
A fifth version balanced the trunk once more on the extracted wires and came out with the tiles 26 ps
late and 3,548 delay cells. The causes: each trunk stage costs about 30 ps at SS, so the tiles came
30 to 60 ps later than on the builder's tree; and the delays by which the chains were set moved by up to
25 ps between global and detailed routing, the trunk later and the register trees earlier.

Leaf-order scan chains (carried on, 907935c and 9047792). After the tree the chains are stitched again,
leaf by leaf, with a lockup latch where a hop changes leaf (specification, section Scan). The first
whole run on it failed the RTL check at ``u_out_collect.write_data_q[468]``: the re-stitch had moved a
repair buffer that drove logic as well as the old chain end. The second failed the crossing check on a
latch behind ``u_cfg_cdc.u_wr_error_sync.stage1_q``. Both were fixed in the script, and the third passed.

Port registers off the mean (output side carried on). Output port registers get a clock buffer that puts
them about 20 ps after the mean: output delay cells 560 to 66. Input registers were tried 30 and 35 ps
early, by moving them up the tree and back down by buffers. They moved only 5 to 15 ps on average and
left more delay cells (748 on inputs and 1,267 on logic against 689 and 1,194). Aiming the tiles 20 ps
early, with a feed reach of 80 um, left them 4 ps late and put an output register 52.5 ps after the mean,
over sign-off's 47 ps.

Before and after
----------------

Both columns are whole sign-off runs on extracted parasitics, setup at SS and hold at FF, with the clock
figures from the routed clock reports. The top's figures are estimates, since the SRAMs have typical-only
views.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before (04adb47, layout of e205a9e)
     - after (layout of 9047792)
   * - ``clk`` registers at SS, mean
     - 325.4 to 443.4 ps, 361.8 ps
     - 324.9 to 397.4 ps, 357.3 ps
   * - skew of the registers off the ports at SS
     - not reported
     - 58.0 ps
   * - port registers against the mean at SS
     - within 47 ps (sign-off)
     - inputs -29.6 to +27.7 ps, outputs -28.6 to +40.1 ps
   * - tiles' registers at SS, mean against the top's
     - 345.6 to 384.7 ps, +5.6 ps
     - 346.0 to 387.8 ps, +8.1 ps
   * - SRAM clock pins' lead at SS
     - 13.9 to 54.3 ps
     - 18.8 to 52.0 ps
   * - hold delay cells
     - 6,635
     - 3,156
   * - on scan hops, logic, tile pins
     - 2,862, 1,524, 780
     - 22, 1,194, 882
   * - on input ports, output ports, SRAM inputs
     - 491, 611, 367
     - 689, 66, 303
   * - lockup latches at the top
     - 0
     - 326
   * - func setup WNS, TNS at SS; hold WNS at FF
     - +54.8 ps, 0; +11.0 ps
     - +32.4 ps, 0; +11.9 ps
   * - shift setup WNS, TNS at SS; hold WNS at FF
     - +103.3 ps, 0; +11.0 ps
     - +151.4 ps, 0; +11.9 ps
   * - flat timing, setup at SS, hold at FF
     - +13.6, +11.6 ps
     - +13.6, +11.6 ps
   * - power at TT, workload
     - 188.2 mW
     - 188.9 mW
   * - top's cells (sign-off's count), cell area
     - 36,381, 5,389 um2
     - 33,820, 5,313 um2
   * - IR drop VDD, VSS; clock slew at TT
     - 2.18%, 2.11%; 38.2 ps
     - 2.22%, 2.24%; 38.7 ps
   * - DRC outside the stock classes, stock markers
     - 0, 180,054
     - 0, 179,318

The sign-off run of the layout of 9047792 gave SIGNOFF PASS (29 checks passed) and was recorded with
``--record``. The counts of delay cells by class for the top before come from its routed database, read by
the same clock report. The layout picture is ``mocoa_fie-routed.png``.

Closest paths
-------------

From the whole sign-off runs of the top (layout of 9047792) and of the tile (d730a2e, run again on the
current GDS), and from flat timing of the routed hierarchy::

   top   func  setup SS  +32.4 ps  g_tile[9].u_tile (falling) -> g_tile[10].u_tile scan input
   top   func  hold  FF  +11.9 ps  u_bcast.g_branch[2].data_q[239] -> u_bcast.g_branch[2].data_q[47]
   top   shift setup SS +151.4 ps  presetn -> u_cfg_cdc.u_presetn_sync.stage1_q
   top   shift hold  FF  +11.9 ps  u_bcast.g_branch[2].data_q[239] -> u_bcast.g_branch[2].data_q[47]
   tile  func  setup SS  +25.6 ps  u_in_reg.phase_q[4] -> u_scale.step_x_q[1][6]
   tile  func  hold  FF  +11.0 ps  u_store_a.g_entry[13].entry_q[5] -> u_store_b.g_entry[3].entry_q[5]
   tile  shift setup SS +1846 ps   scan_lockup_7 (latch) -> scan_out[7]
   tile  shift hold  FF  +11.0 ps  u_store_a.g_entry[13].entry_q[5] -> u_store_b.g_entry[3].entry_q[5]
   flat  func  setup SS  +13.6 ps  g_tile[8].u_tile/u_scale.data2_q[3][33] -> g_tile[8] store clock gate
   flat  func  hold  FF  +11.6 ps  g_tile[8].u_tile/u_scale.data2_q[1][24] -> g_tile[8].u_tile/u_scale.data_q[2][28]
   flat  shift setup SS +148.2 ps  presetn -> u_cfg_cdc.u_presetn_sync.stage1_q
   flat  shift hold  FF  +11.6 ps  same path as func

The top's closest setup path is the half-period hop of tile chain 0 between the stacked tiles 9 and 10,
which starts at the falling edge in tile 9's lockup latch.

Misses and what was not checked
-------------------------------

- The aim of at most 2,000 hold delay cells is missed, at 3,156. The leaf-order chains and the late
  output registers removed 3,479 cells; three attempts at the rest (the trunk, early input registers and
  early tiles) did not improve on them. What remains is mostly OCV on unshared clock paths of 300 to
  400 ps: logic paths across leaves (1,194), the broadcast into the tiles (882) and the AXI read data
  inputs (601 of the 689 on inputs).
- The trunk's insertion was never shorter than the builder's: its stages cost 30 ps each at SS, and the
  floorplan puts the farthest tile pin some 390 um from the ``clk`` pin.
- The skew of the registers off the ports (58.0 ps) is within 2 ps of its limit of 60 ps.
- Sign-off's own figure ``clock_skew_ns`` for the top reads 85.3 ps, against 114.1 ps before. Sign-off
  sets no limit on it, and the registers that it compares were not traced.
