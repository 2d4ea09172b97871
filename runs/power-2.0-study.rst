Power study of release 2.0
==========================

Where the logic power of release 2.0 goes, against release 1.2.1, from sign-off's per-instance power of the
runs ``fie_tile-2.0``, ``mocoa_fie-2.0``, ``fie_tile-spares`` and ``mocoa_fie-metal`` (layouts equal to those
of the release runs of 2.0 and 1.2.1), and the logic's power over whole steady regions of the workload. Made
by ``make -f flow/power_study.mk power-study-compare`` (``scripts/power_study.py``) at 3306aa4 and ``make -f
flow/power_window.mk power-window-2.0 power-window-1.2.1 power-estimate-2.0`` (``scripts/power_window.py``)
at 5cb507f. All figures are at TT on the ``workload`` test, in mW; the SRAM figures rest on typical-only
abstracts.

Method
------

The study reads each run's netlist (``layout/final.v``), the Liberty files of its power script, the
per-instance table and the activity that sign-off set, and fails when its sums differ from sign-off's
figures by more than 0.0005 mW. Sign-off's power tool puts a cell in the clock group when every output lies
on a clock network, then in the register group if it is a flop or latch, else in the combinational group;
the study rebuilds the clock networks from the ports through buffers and clock gates and gives the three
figures exactly. It splits the hold repair's delay cells (named ``hold``) out of the combinational group.
A named cell belongs to its unit; an unnamed cell to the unit that owns most registers in its fan-out cone,
or, where the cone reaches none, in its fan-in cone. A clock gate's open share is its output's toggle rate
over the clock's (its enable's duty agrees to 0.001).

.. list-table:: Totals against sign-off
   :header-rows: 1

   * - run
     - power
     - clock
     - registers
     - combinational
   * - ``fie_tile-2.0``
     - 4.4696
     - 0.8037
     - 2.3293
     - 1.3366
   * - ``mocoa_fie-2.0`` (macros 178.7898)
     - 204.9362
     - 3.6431
     - 6.9537
     - 15.5496
   * - ``fie_tile-spares`` (tile of 1.2.1)
     - 3.9495
     - 0.7192
     - 2.0683
     - 1.1620
   * - ``mocoa_fie-metal`` (macros 165.1712)
     - 188.9571
     - 3.1982
     - 6.1938
     - 14.3938

Each figure equals sign-off's to the last digit shown. The top's macro figure is the SRAMs' Liberty power
(47.28 mW in 2.0) plus sixteen times the tile run's power plus the specification's figure for each SRAM
(60 mW), so the top's own cells are ``power_mw - macro_power_mw``: 26.15 mW in 2.0 and 23.79 mW in 1.2.1.

Tile
----

.. list-table:: Tile by unit (mW; clock and register columns are parts of the total)
   :header-rows: 1

   * - unit
     - 1.2.1
     - 2.0
     - 2.0 clock
     - 2.0 registers
   * - ``u_scale``
     - 1.437
     - 1.588
     - 0.332
     - 0.984
   * - ``u_in_reg``
     - 0.725
     - 0.843
     - 0.188
     - 0.607
   * - ``u_store_a``, ``u_store_b``
     - 1.225
     - 1.393
     - 0.074
     - 0.325
   * - ``u_blend``
     - 0.483
     - 0.554
     - 0.200
     - 0.336
   * - ``u_out_reg``
     - 0.044
     - 0.050
     - 0
     - 0.048
   * - own logic (drain, phase complement, scan)
     - 0.035
     - 0.041
     - 0.010
     - 0.030

By group the tile of 2.0 takes 0.804 mW of clock network, 2.329 of registers, 1.288 of combinational logic,
0.049 of hold cells and 0.019 of leakage. The 1,504 store registers sit behind 32 clock gates that are open
in 0.4% to 0.5% of the cycles, but the stores' compare and select logic still takes 0.99 mW: the scaler's
second stage presents a new splat to the 64 depth compares in every cycle. The other 1,061 registers clock
in every cycle and take 2.0 mW. The blend and output registers change in fewer than 1.3% of the cycles, the
scaler's data, step and index registers in 21%, and ``threshold_q``, ``phase_q`` and ``phase_complement_q``
never in the workload.

Top
---

The top's own 26.15 mW (23.79 in 1.2.1) are 3.61 mW of clock network on ``clk`` and 0.03 on ``pclk``,
6.95 of registers, 15.49 of combinational logic, 0.06 of hold cells and 1.92 of leakage (the SRAMs' leakage
among it). By the register that drives them, the buffers of the top's wires take:

.. list-table:: Buffers on the top's wires (cells, mW)
   :header-rows: 1

   * - wires
     - 1.2.1
     - 2.0
   * - broadcast, S2 branch records to the tiles
     - 9,353, 10.93
     - 9,088, 11.65
   * - broadcast, S1 records to the branches
     - 1,544, 1.34
     - 1,596, 1.53
   * - broadcast control to the tiles
     - 528, 0.27
     - 534, 0.26
   * - pixel wires, tile ``px_*`` to the collector
     - 2,146, 0.07
     - 2,440, 0.10
   * - elsewhere
     - 8,170, 1.38
     - 7,732, 1.54

Each record bit toggles 0.39 times a cycle at the tile pins, which is the workload's own data. The top has
16 clock gates over 2,786 registers (mean open share 0.071); ``u_out_collect``'s 1,040 registers clock in
every cycle and change in 1.1% of them.

Hold delay cells
----------------

.. list-table:: Delay cells of kinds HB1 to HB4
   :header-rows: 1

   * - count
     - tile 2.0
     - top 2.0
     - tile 1.2.1
     - top 1.2.1
   * - hold repair (named ``hold``; one of the tile's is not of these kinds)
     - 457
     - 1,051
     - 638
     - 1,725
   * - other names (buffers that repair built from delay cells)
     - 71
     - 1,522
     - 7
     - 1,631
   * - all but the spares
     - 527
     - 2,573
     - 645
     - 3,356
   * - power of the hold repair's cells (mW)
     - 0.049
     - 0.061
     - 0.042
     - 0.089

The 2,573 of the layouts' run record is the clock report's count, every delay cell but the spares whatever
its name; only 1,051 of them are the hold repair's. The same count gives 3,156 for the top of 1.0.1 and
3,356 for that of 1.2.1. The figure of 3,219 "delay cells in all" in the specification's section Speed grade
2.0 at 1.2 GHz is not reproduced by any count of the released top of 2.0 (with its 40 spares 2,613, with the
114 scan retiming flops 2,687) and came from a layout before the release's; that section now names the
count.

Steady regions
--------------

The workload run averages over 11,955 cycles, of which 14.3% carry no record. The project's own measure
simulates the routed netlists at gate level in the top bench (tile 0 as its netlist for the tile's part,
the top's netlist for its own part), sets every net's toggle rate and duty over the window on the flow's
parasitics, and sums the power in the router's timer. The window runs from the start of region 2 to that of
region 18, 16 regions of 528 cycles, found from ``bc_first`` at tile 0's pins; regions 0 and 1, 18 and 19
and the tail are left out. The script failed as it must on a window shifted by three cycles.

.. list-table:: Logic power, whole run and steady window (mW)
   :header-rows: 1

   * - release
     - tile, whole run
     - top's own, whole run
     - logic, whole run
     - tile, window
     - top's own, window
     - logic, window
   * - 1.2.1 (943 ps)
     - 3.947
     - 24.029
     - 87.18
     - 4.299
     - 26.997
     - 95.78
   * - 2.0 (833 ps)
     - 4.491
     - 26.443
     - 98.30
     - 4.912
     - 29.790
     - 108.39

Over the whole run the measure lands within 1.1% of sign-off (2.0: tile +0.5%, top's own +1.1%; 1.2.1:
-0.1%, +1.0%), a difference that the flow's extraction against sign-off's and the count around reset leave.
The steady window reads 10% above the whole run, most of it in registers (+7%) and logic (+19% in the tile);
the clock network is the same. Release 2.1 must therefore also hold its logic at or below 95.8 mW in the
window.

Estimate at placement and after the tree
----------------------------------------

The same measure on the placed database and on the database after the clock tree, with wires estimated
from placement, ranks ideas before routing. Against sign-off's figures of 2.0 by group (ratio sign-off over
estimate):

.. list-table::
   :header-rows: 1

   * - stage
     - clock
     - registers
     - combinational
     - hold cells
     - total
   * - tile, placed
     - 48.3
     - 0.98
     - 1.01
     - none yet
     - 1.22
   * - tile, after the tree
     - 0.96
     - 1.00
     - 1.01
     - 1.01
     - 1.00
   * - top, placed
     - 44.3
     - 0.97
     - 1.36
     - none yet
     - 1.42
   * - top, after the tree
     - 0.97
     - 1.00
     - 1.03
     - 1.10
     - 1.02

At placement there is no tree and there are no hold cells, so those groups come from a clocked or routed
figure, and the top's logic reads 1.36 times low before the repair's buffers. After the tree the estimate is
within 4% in every group but the top's hold cells (10%). A single placement-to-sign-off ratio would assume
2.0's mix of groups, which clock gating changes; the estimate therefore only ranks ideas, and savings count
on routed sign-off figures.

Reading
-------

The tile is where the power is: sixteen tiles take 71.5 of the 97.6 mW of logic of 2.0, and 2.0 mW of
each tile's 4.47 mW is registers that clock in every cycle to hold values that rarely change, while the
stores' logic sees a new splat in every cycle. Estimated savings, at the level of the macro (tile figures
times sixteen): holding the scaler's stage registers of records that cannot land in the tile, which also
holds the stores' compares (10 to 17 mW); gating the blend registers, which work 16 cycles a region (5 to
9 mW); gating the output collector's registers at the top (about 2 mW) and the top's slowly changing enable
registers (about 1 mW). The broadcast wires are the largest single item at the top (13.2 mW), but their
toggles are the workload's data, so only records that no tile of a branch can use may be held. The plan and
the layouts of release 2.1 are in the run record "Layouts of release 2.1".
