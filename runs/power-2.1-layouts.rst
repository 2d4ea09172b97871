Layouts of release 2.1
======================

Both levels of release 2.1 laid out anew at 833 ps from the sources of 2.1 (``eco/power.patch``), by the flows
of speed grade 2.0 with the settings of 2.1 (``flow/power.mk``), and signed off. The plan and its arguments are
in the specification, section Release 2.1: power recovery of speed grade 2.0; where the power of 2.0 went is in
the run record "Power study of release 2.0". Figures at TT on the workload are in mW, the SRAM figures rest on
typical-only abstracts, and "own measure" is the project's gate-level measure of ``scripts/power_window.py``
on the flow's parasitics.

Plan
----

Sixteen tiles took 71.5 of the 97.6 mW of logic of 2.0, and in each tile 1,061 registers clocked in every cycle
while the stores' compares saw a new splat in every cycle. The plan, with the saving estimated from sign-off's
activity of 2.0 at the level of the macro:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - fix
     - estimate
     - timing cost
   * - scaler stages of records that cannot land in the tile held (clock gates on ``land``), which also holds
       the stores' compares
     - 10 to 17 mW
     - ``land`` is a few levels from the input register, +305 ps at synthesis; the store entries' enables start
       behind the new gates
   * - blend read and product registers held between drains
     - 5 to 9 mW
     - enables are registers
   * - top: branch records held where no tile of the branch can use them, S1 records while none is read, the
       output SRAMs' input registers between drains
     - 3 to 6 mW at the top, and the tiles' input registers with them
     - enables registered in S1; 50 more gates in the top's tree

The tile's two fixes alone reach the 10.6 mW with a margin of about a third; the estimate only ranked them.

Tile
----

Trials on whole routed runs of the tile (about a minute each), made on the working tree before the commits
that took their outcome (``uncommitted`` in ``runs/runs.csv``):

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - layout
     - result
     - cause and action
   * - first patch: eleven gates, one per group (62 to 140 registers), output register gated too
     - global route -11.3 ps, ``scan_en`` to the stores' gates
     - the tree sized gates to the dual-drive x6.67 and x8 kinds, whose test enables need 87 to 94 ps of
       setup; a buffer of their own for the gates' SE pins was taken apart by the repair (-26.6 ps) or, held,
       drove 43 pins at 92 ps of slew (-36.4 ps). Dual-drive gates barred.
   * - without dual-drive gates
     - +1.2 ps, on ``px_data``
     - the gated output register's leaf lay 35 ps after the registers' mean on a 160 ps output budget; the
       output register stays ungated, since the held product register keeps ``px_data`` still anyway
   * - output register ungated
     - -9.4 ps, ``scan_en`` paths; insertion 174 ps at SS
     - the large gates hung two levels of buffers, and every register was balanced to them: the gates are
       split to at most 50 registers each (18 gates)
   * - gates split
     - +12.6 ps; insertion 149.4 ps, skew 19.7 ps
     - the top's spread of the tiles' registers reached 56.4 ps against 50; a skew bound of 10 to 15 ps gave
       10 ps but 173.7 ps of insertion against 160, and was not taken
   * - gated registers in packed arrays
     - insertion 160.5 ps at SS
     - sign-off's RTL reading took the arrays, written on one clock a record, as memories; packed, the
       netlist changed and the tree reached 0.5 ps over the 160 ps of the tile's targets
   * - x24 root and x16 buffers in the upper tree (the layout of 2.1)
     - global route +6.8 ps, +12.0 ps hold; insertion 153.8 ps, skew 13.0 ps
     - taken

The routed tile: SIGNOFF PASS ``fie_tile-2.1``, 27 checks (run of 6431031 with ``--record``; the release run
repeats it), setup +12.3 ps at SS, hold +11.5 ps at FF, power 2.545 mW against 4.470 mW in 2.0, 10,336
synthesized cells, 12,077 routed (SLVT 8.0%). The clock reaches the registers at 140.8 to 153.8 ps at SS
(mean 146.9 ps, skew 13.0 ps; TT and FF within 12.2 ps), and the worst clock slew is 39.2 ps at SS. Its 18
new gates take ``scan_en`` on their test enables; the gates of stages 1 and 2 are open in 28.7% of the
workload's cycles (27.3% to 30.1% by tile), those of the blend in 2.6%.

Hold cells: the tile has 624 hold repair cells against 457 in 2.0. Those on scan hops rose from 140 to 251,
since more hops now join one gated group to another, and those on data inputs from 308 to 361. In sign-off's
power the tile's hold cells take 0.056 mW against 0.049 mW, because most of the new hops start at registers
that are held. The chains therefore stay stitched by location, as in 2.0.

Top
---

A layout trial took the top's holds of the plan (held branch records, S1 records and output SRAM input
registers, behind 50 gates of at most 32 registers, on the first tile of 2.1). In the own measure it took the
top's own cells from 26.4 to 20.8 mW over the whole run and the tiles from 2.45 to 2.25 mW, since held records
also hold the tiles' input registers. Its routed top missed setup by 15.8 ps on the AXI read-data inputs with
4,110 delay cells, and its clock moved: the top's tree moves by 20 to 40 ps with small netlist changes and was
tried hard in 2.0. With the tile's saving alone far under the budget, 2.1 keeps the top's RTL and tree of 2.0,
and the trial's patch stays an option for a later release.

The top with the tile of 2.1 and the settings of 2.0 then met setup and hold but missed two clock targets:
the SRAM clock lead read -22.5 to 60.4 ps (2.0: -0.4 to 80.8) and the tiles' registers spread 56.4 ps
(50), and on the next netlist -9.2 to 33.9 ps and 67.2 ps. Twenty-odd whole routed runs of the top found four
causes:

- The registers' mean reads 16 ps earlier on the extracted wires than on the estimate at the clock tree stage
  (386 against 402 ps), where in 2.0 the two agreed; the tile and SRAM buffers' short paths shift less.
- The second feed of the tile and SRAM clock buffers on the global routes worked on an estimate that read
  the registers 50 ps late (435 ps), and put a tile 29 ps after the mean and an SRAM pair 60 ps ahead of it.
  2.1 keeps the feed of the clock tree stage (with it left on, a control run read 66.3 ps of tile spread).
- Window pair 0 (a) had no net within 40 um early enough and sat after the mean, pair 2 (b) none late enough
  and led it by 81.5 ps. An SRAM more than 10 ps off its aim may take a strong driver (x12 to x24) up to 50 um
  away; one left early takes a second buffer. Open to any driver, the far feed loaded a trunk buffer above
  the broadcast's registers and put them 11 ps late, with 73.8 ps of skew.
- On the netlist synthesized against the final tile, a tile-to-tile scan hop stayed at -20 ps after the tree
  stage's repair, which then sized every cell of the top together (32,048 resizes, 4,258 buffers) and moved
  the mean by 14 ps and the tiles' pins by up to 25 ps after the feed. That repair now resizes the failing
  paths alone, and the later stages close them on the routed wires.

Trials that did not pay: an SRAM lead aim of 30 ps (worse everywhere, 4,978 delay cells), the second feed
timed on the placement estimate (skew 88.7 ps), a second feed after the setup and hold repairs (tiles
75.3 ps), and a setup margin of 8 ps in the routed repair, which could not move the limiting port path.

The spare sites of 2.0 left 13 branch registers of the top up to 66.7 um from a spare flop, against the
42 um reach. The sites are chosen again for the registers of 2.1 with the plan of 2.0 (``make
spares-plan-2.1``): the tile keeps its sites, the top has 38 clusters of 15 (570 spares, 1.77%, 76 flops),
farthest register 36.9 um; since the spares go in after the tree with every other cell locked, no register
moves for them.

The routed top of 2.1 (ec2c6a2), in the flow's final report: func setup +0.6 ps at SS and hold +11.6 ps at FF,
shift +105.4 ps and +11.6 ps. Clock, from its clock report:

.. list-table::
   :header-rows: 1

   * - target
     - 2.0
     - 2.1
   * - skew of the registers off the ports, SS (70 ps; 2.0 listed at 75.1)
     - 75.1 ps
     - 57.0 ps
   * - SRAM clock lead on the mean, SS (0 to 60 ps; listed at -0.4 to 80.8)
     - -0.4 to 80.8 ps
     - 15.4 to 78.7 ps
   * - tiles' registers spread, SS (50 ps)
     - 45.0 ps
     - 35.5 ps
   * - mean latency, SS (430 ps)
     - 423.2 ps
     - 392.2 ps
   * - delay cells (clock report's count), hold repair cells
     - 2,573, 1,051
     - 1,862, 1,622

Sign-off at ec2c6a2 (the top) and 6431031 (the tile, whose layout ec2c6a2 keeps): SIGNOFF PASS
``mocoa_fie-2.1``, 29 checks, func setup +2.2 ps at SS and hold +10.6 ps at FF, with the goals of period
0.833 ns, 582.05 Mpixel/s and the top's own cells at 22.56 mW against 27.0; SIGNOFF PASS ``fie_tile-2.1``,
27 checks, setup +12.3 ps, hold +11.5 ps, 2.545 mW against 3.5. The top has 32,293 routed standard cells
(SLVT 11.6%) and 15,555 synthesized. Static IR drop: tile 0.19% on VDD and 0.29% on VSS, top 2.29% and 1.86%,
summed 2.48% and 2.15% (``make check-ir-sum-2.1``); with each SRAM counted once ``make ir-sram-estimate-2.1``
passed as well. The worst points of sign-off's IR maps: at the top, VDD at the M1 pin of the window SRAM
``g_pair[1].u_b_even`` (196.98, 38.45 um, 683.97 mV) and VSS at that of ``g_pair[2].u_b_even`` (237.21,
38.06 um, 13.01 mV), the same places and within 0.05 mV of 2.0, since the SRAMs draw most of the current; in
the tile, both rails at the tile's clock root buffer ``clkbuf_0_clk`` (29.05, 10.53 um: 698.65 mV and
2.03 mV), where 2.0's worst lay at 12.15, 11.07 um (698.04 mV and 2.12 mV).

Worst paths in sign-off: the tile's setup at SS is +12.3 ps from ``bc_valid`` into ``u_in_reg.last_q`` (a
port path of the 542 ps budget), then +20.4 ps from ``phase_complement_q`` through the blend's products into
``product_a_q``; its hold at FF +11.5 ps on scan hops between store entries. The top's setup at SS is +2.2 ps
from ``axi_rdata[177]`` into ``u_rd_mgr.rdata_p`` and +5.5 ps from ``axi_arready`` into ``araddr_q`` (port
paths of the 470 ps AXI budget, behind their hold cells), its hold at FF +10.6 ps from the scan input
``scan_in[5]`` into an APB register's scan input; in shift mode the top has +108.2 ps (``presetn`` into its synchronizer) and the tile
+1,861 ps.

Power
-----

Sign-off's power at TT on the workload, by part (``make -f flow/power_study.mk power-study`` on the runs
of 2.1, with the totals equal to sign-off's):

.. list-table::
   :header-rows: 1

   * - part
     - 1.2.1
     - 2.0
     - 2.1
   * - sixteen tiles
     - 63.2 (3.95 a tile)
     - 71.5 (4.47)
     - 40.7 (2.545)
   * - the top's own cells
     - 23.8
     - 26.1
     - 22.6
   * - logic
     - 87.0
     - 97.6
     - 63.3
   * - SRAMs (the requirement's figures and their views)
     - 102.0
     - 107.3
     - 107.3
   * - whole macro
     - 189.0
     - 204.9
     - 170.6

The logic takes 34.3 mW (35.1%) less than in 2.0 and 23.7 mW less than in 1.2.1.

.. list-table:: The tile by unit and group, 2.0 against 2.1 (mW)
   :header-rows: 1

   * - unit or group
     - 2.0
     - 2.1
     - of it registers, 2.0 and 2.1
   * - ``u_scale``
     - 1.588
     - 0.780
     - 0.984, 0.369
   * - ``u_store_a``, ``u_store_b``
     - 1.393
     - 0.616
     - 0.325, 0.124
   * - ``u_blend``
     - 0.554
     - 0.049
     - 0.336, 0.018
   * - ``u_in_reg``
     - 0.843
     - 0.965
     - 0.607, 0.611
   * - ``u_out_reg`` and own logic
     - 0.091
     - 0.136
     - 0.077, 0.077
   * - clock network / registers / combinational / hold / leakage
     - 0.804 / 2.329 / 1.288 / 0.049 / 0.019
     - 0.627 / 1.199 / 0.664 / 0.056 / 0.020
     -

Each fix, as measured on the routed tile: the scaler's gates (448 registers now behind 12 gates, open in 28.7%
of the cycles) took ``u_scale`` from 1.59 to 0.78 mW and, by holding the splats, the stores from 1.39 to
0.62 mW, 1.59 mW a tile or 25.4 mW for sixteen; the blend's gates (234 registers behind 6 gates, open in
2.6%) took ``u_blend`` from 0.55 to 0.05 mW, 0.50 mW a tile or 8.1 mW. The input register rose by 0.12 mW,
all of it in its share of the tree's buffers, which the unit rule gives whole to the unit with most leaves;
the tree itself fell from 0.80 to 0.63 mW. The held product register also holds ``px_data``, and the pixel
wires' buffers at the top took 0.06 mW against 0.10.

The top's own cells fell by 3.6 mW, to 22.56 mW, and the repeaters of the branch records by 3.7 mW: 6,608 buffers at 7.97 mW against 9,088 at 11.65 mW, with 10,609 slew buffers in all against 13,994.
No fix of 2.1 aimed at them: the top's RTL is that of 2.0, and its layout differs in the tree stage's repair,
which no longer sizes all cells together (18,222 resizes in 2.0), and in the feed. The cause was not traced
further, and the goal of 27.0 mW for the top's own cells does not count on it. The top's clock network took
3.75 mW (3.64), its registers 7.23 mW (6.95), its hold cells 0.075 mW (0.061) with 1,622 hold repair cells
(1,051).

Steady window
-------------

The logic over regions 2 to 17 of the workload, and over the whole run, in the own measure on the flow's
parasitics (``make steady-power-compare``):

.. list-table::
   :header-rows: 1

   * - release
     - tile, window
     - top's own, window
     - logic, window
     - logic, whole run
   * - 1.2.1 (943 ps)
     - 4.299
     - 26.997
     - 95.78
     - 87.18
   * - 2.0 (833 ps)
     - 4.912
     - 29.790
     - 108.39
     - 98.30
   * - 2.1 (833 ps)
     - 2.836
     - 25.537
     - 70.92
     - 63.83

2.1 takes 24.9 mW less than 1.2.1 over the steady window, so the cut holds in both measures. The gates hold
registers of records that cannot land and of the blend between drains, which the sustained flow has as much as
the whole run: the window reads 11% above the whole run in 2.1 as in 2.0 (10%).

Estimate against the routed runs
--------------------------------

The placement and clock-tree estimate of the run record "Power study of release 2.0", run on the databases of
2.1 (``make -f flow/power_window.mk power-estimate`` with the folders of 2.1) against sign-off's figures of
2.1 (ratio sign-off over estimate):

.. list-table::
   :header-rows: 1

   * - stage
     - clock
     - registers
     - combinational
     - hold cells
     - total
   * - tile, placed
     - 9.29
     - 0.98
     - 1.01
     - none yet
     - 1.31
   * - tile, after the tree
     - 0.97
     - 1.00
     - 1.00
     - 1.11
     - 0.99
   * - top, placed
     - 45.5
     - 1.02
     - 1.03
     - none yet
     - 1.23
   * - top, after the tree
     - 0.97
     - 1.04
     - 0.90
     - 0.79
     - 0.95

After the tree the estimate lies within 5% of the routed figure in total at both levels, and within 10% by
group but the top's hold cells (21%), which settle at global route or later. The goals' margin, 83.0 against
63.3 mW, is far above that error. The estimate was calibrated but not used to choose among the tile's fixes, which
were judged on whole routed runs, since the tile routes in about a minute.

Own checks
----------

On the layouts of ec2c6a2: flat timing func +1.1 ps and +9.8 ps, shift +105.4 ps and +9.8 ps, with its fault
case failing; scan flush of every chain with no mismatch (the top's chains 0 to 3 of 1,147 flops, chain 4 of
1,144, chain 5 of 458, the tiles' chains through 5,136 tile flops); spares as above, with the REVISION pairs of
0x0002_0100; clock targets as above; SLVT tile 8.0%, top 11.6%, macro 8.5% (limit 32%); the top's LEF has the
727 pins and 824 shapes of 2.0; the reset check with its fault cases; the unit benches of the tile's gating,
17 runs and 9 fault cases.
