Mocoa-FIE release notes
=======================

Release 2.1
-----------

Release 2.1 of Mocoa-FIE is commit 3090fdf. It is speed grade 2.0 with its logic brought back under the power
of release 1.2.1: at TT on the workload the logic takes 63.3 mW (sixteen tiles at 2.545 mW and the top's own
cells at 22.56 mW) against 97.6 mW in 2.0 and 87.0 mW in 1.2.1, with the same function, bit for bit, at 833 ps
and 528 cycles a region (582 Mpixel/s), the same pins and outline, and REVISION reading 0x0002_0100
(specification, section Release 2.1: power recovery of speed grade 2.0). ``axi_arvalid``, ``axi_awvalid``
and ``axi_wvalid`` are low from the first edge that samples ``rst_n`` low, and no assertion of the design
fires in scan shift. Both levels are laid out anew on every layer; the top's layout is that of the first
release of 2.1 (commit 9413b7e) with an ECO stage for the reset mask. From a clean checkout of 3090fdf,
``make signoff SIGNOFF_FLAGS=--release`` rebuilt releases 1.0.1 to 2.0 equal to their sums and gave SIGNOFF
PASS under the release bars to both levels of 2.1 with their goals, and ``make handoff`` built the set of 2.1
and read it back 15 of 15 (run record "Hand-off of release 2.1"). The set of 9413b7e reads the same
REVISION but lacks the two fixes, and this set replaces it. Releases 1.0.1 to 2.0 stay as they are.

What changed
~~~~~~~~~~~~

- RTL, model and bench: ``eco/power.patch`` on the patches of 1.1 to 2.0. It sets REVISION to 0x0002_0100 in
  the RTL, the model, the ten case images and the reset check, and adds 18 clock gates to the tile: the
  scaler's two stages of each record load only when the record can land in the tile (a record more than 8
  pixels beyond the tile's block on either axis can never reach it, since the move is clamped to 8 pixels),
  and the blend's read and product registers only while a drain passes through them. One register is new,
  ``land_q`` (four bits), and ``hit_q`` takes it as one more term. Each gated group has an assertion in the
  RTL. The top's RTL is that of 2.0. The bench is the locked one.
- RTL and bench: ``eco/fixes-2.1.patch`` on ``eco/power.patch``. The top masks ``axi_arvalid``,
  ``axi_awvalid`` and ``axi_wvalid`` with the ``rst_n`` pin after their registers (AMBA AXI and ACE Protocol
  Specification, section A3.1.2), and the tile's output-register check waits while ``scan_en`` is 1 and for
  two edges after. The bench gains the tests ``reset_valids`` and ``scan_shift``, run as one by the design
  file (sign-off takes at most 12 runs); each fails on 2.1 without its mend.
- Unit bench: ``tests/units/tile_gating_tb.sv`` runs the tile of 2.1 beside that of 2.0 on held and changing
  records, 17 runs and 9 fault cases (``make power-units``).
- Constraints of the top (``constraints/2.1``): ``rst_n`` counts from the ``clk`` edge at its pin, with 363 ps
  to its synchronizer (as before) and 833 ps to the three valids, which keeps 363 ps from pin to pin for the
  NoC's 470 ps; in shift it is held at 1. The tile keeps ``constraints/2.0``.
- Layout (``flow/power.mk``, settings of 2.1): the tile without dual-drive clock gates and with an x24 root
  and x16 buffers in its tree; the top's tile and SRAM clock buffers fed at the clock tree stage only, SRAMs
  far off their aim fed from a strong driver up to 50 um away or given a second buffer, and the tree stage's
  setup repair on failing paths alone; spare sites chosen again for the registers of 2.1
  (``eco/spares-2.1.json``) with the plan of 2.0; REVISION ties up to 15 um from their site. The top is laid
  out from the sources and constraints of 9413b7e, which rebuilds its route stage exactly, and the ECO stage
  ``eco/reset_valids.tcl`` adds an inverter and three NOR2s for the mask, removes two inverters and routes
  the changed nets; the finished top, its views and reports take ``constraints/2.1``.
- Checks of the layouts: the tile's placed and routed checks read the build they run for (they read the tile
  of 1.0.1 before), ``make signoff`` runs the routed slice check of the tile of 2.1, and CI runs the placed
  checks and the early sign-off of both levels of 2.1. The top's placed check takes the retiming flops at the
  ends of the top's chains. Two targets are listed in the settings of 2.1 (below).
- Sign-off: ``signoff/fie_tile-2.1.toml`` and ``signoff/mocoa_fie-2.1.toml`` with the goals of 2.0 and power
  goals of 3.5 mW for the tile and 27.0 mW for the top's own cells (83.0 mW of logic with sixteen tiles).
- Own checks of 2.1 (``flow/power_checks.mk``): flat timing, scan flush, spares, clock targets (the listed
  misses of 2.0 held to their figures, ``scripts/clock_targets-2.1.tcl``), summed IR drop, SRAM IR
  estimate, SLVT share, the top's LEF pins against 2.0, reset check, error runs, unit benches, and the
  logic's power over whole steady regions against 1.2.1 (``make steady-power-compare``).
- ``make signoff`` rebuilds the layouts of 1.0.1 to 2.0 and checks them against their sums (2.0's sums are new,
  ``eco/release-2.0.sha256``), then signs off and checks 2.1; ``make signoff-2.0`` and ``make signoff-1.2.1``
  run the sign-off of those releases. ``make handoff`` builds the set of 2.1, ``make handoff-2.0`` and
  ``make handoff-1.2.1`` the older ones.
- Hand-off (``flow/mocoa_fie/handoff_sdc.tcl``): in the stand-alone constraints, a bound that ignores clock
  latency and ends at an output whose delay counts from the reference register takes that register's arrival
  off its value, as the output delay does. The bound from ``rst_n`` to the three valids thus keeps its 363 ps
  from pin to pin (440.1 ps in the func file at SS). The read-back's fault case puts the arrival back into that
  bound, which the slack check must fail.
- For the SoC: the same pins, outline, straps and feed points, every timing view new, the clock latencies at
  the registers a little shorter, power and IR lower (integration notes, section Release 2.1).

Verdicts
~~~~~~~~

In the release run at 3090fdf, 20 of 20 steps passed in 99 min 58 s, as they had at 2724cf9: ``fie_tile-2.1`` passed 28 checks and
``mocoa_fie-2.1`` 30, the lock check among them, with every goal met (the tile 2.545 mW against 3.5, the top's
own cells 22.56 mW against 27.0), and every own check of 2.1 passed with its fault case failing, the routed
slice check of the tile among them (1,760 of 1,760). The tile's layout is that of 9413b7e, and the top's is
that of 9413b7e with the ECO stage; both equal those of the development build. ``rst_n`` reaches the three
valids in 110.5 to 112.1 ps at SS. ``make handoff`` then read the set back 15 of 15, with the setup and hold
slack of every port equal to that of the project's constraints within 0.001 ps in both modes at every corner.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.2.1
     - release 2.0
     - release 2.1
   * - ``clk`` period at SS; region rate
     - 943 ps; 514 Mpixel/s
     - 833 ps; 582.05 Mpixel/s
     - 833 ps; 582.05 Mpixel/s
   * - logic power at TT on the workload (sixteen tiles, top's own cells)
     - 87.0 mW (63.2, 23.8)
     - 97.6 mW (71.5, 26.1)
     - 63.3 mW (40.7, 22.6)
   * - logic power over 16 steady regions, own measure
     - 95.8 mW
     - 108.4 mW
     - 70.9 mW
   * - power of the whole macro at TT
     - 188.96 mW
     - 204.94 mW
     - 170.56 mW
   * - tile, setup SS and hold FF
     - +24.2 ps, +11.0 ps
     - +18.7 ps, +11.2 ps
     - +12.3 ps, +11.5 ps
   * - top, func, setup SS and hold FF
     - +32.4 ps, +11.9 ps
     - +7.1 ps, +11.2 ps
     - +2.2 ps, +10.6 ps
   * - flat timing, func, setup SS and hold FF
     - +13.0 ps, +11.7 ps
     - +6.1 ps, +11.8 ps
     - +1.1 ps, +9.8 ps
   * - SLVT share, tile, top and macro
     - 4.5%, 11.1%, 5.5%
     - 7.7%, 17.3%, 9.2%
     - 8.0%, 11.6%, 8.5%
   * - static IR drop, tile and top (VDD, VSS); summed
     - 0.46%, 0.43%; 2.23%, 2.23%; 2.70%, 2.66%
     - 0.28%, 0.30%; 2.30%, 1.86%; 2.58%, 2.16%
     - 0.19%, 0.29%; 2.29%, 1.86%; 2.48%, 2.15%
   * - hold repair cells, tile and top
     - 638, 1,725
     - 457, 1,051
     - 624, 1,622
   * - spares, tile and top; farthest register from a spare flop
     - 160, 660; 47 um reach
     - 160, 600; 19.4 and 37.1 um
     - 160, 570; 19.7 and 36.9 um

What is open
~~~~~~~~~~~~

- The lead of the top's SRAM clock pins on the registers' mean reads 15.4 to 78.7 ps against 0 to 60 ps,
  listed in ``scripts/clock_targets-2.1.tcl`` within the figures of 2.0 (-0.4 to 80.8 ps); the skew of the
  registers off the ports, listed in 2.0, is met (57.0 ps against 70).
- The top's own cells take 3.6 mW less than in 2.0, nearly all in fewer repeaters on the broadcast's branch
  records; no fix aimed at them and the cause is not traced, so the top's goal does not count on it.
- The top's holds of the broadcast saved 5.2 mW more in a layout trial but moved its tree and missed setup by
  15.8 ps; they are not in 2.1 (run record "Layouts of release 2.1").
- The tile's hold cells on scan hops rose from 140 to 251, and the chains stay stitched by location, since the
  tile's hold cells take 0.056 mW (2.0: 0.049 mW).
- The top's flow ends 1 to 3 ps from setup on port and scan-hop paths, and its tree moves by 20 to 40 ps with
  small netlist changes. Five new layouts with the reset mask each missed a timing, clock or spare target, so
  the top keeps the layout of 9413b7e (run record "Fixes of release 2.1").
- Listed misses of the placed checks: the tile fills 63.7% of its core against the 63% that its 58% target
  allows (listed up to 64.0%), and the top's clk chains hold 1,145 x 4 and 1,142 flops, 3 apart against 2
  (listed up to 3).
- The set of 9413b7e reads the same REVISION as this one.
- The bench's closing line does not count the design's assertions; the simulator's exit status and sign-off's
  Verilator runs do.
- Open items of release 2.0 stand.

Release 2.0
-----------

Release 2.0 of Mocoa-FIE is commit 9b4d90f. It is a speed grade of release 1.2.1: the same function, bit
for bit, with the compute clock at 1.20 GHz (833 ps at SS, 0.63 V, 100 C) instead of 1.06 GHz, for 582
Mpixel/s at 528 cycles a region, as a drop-in for the same place in the SoC floorplan. REVISION reads
0x0002_0000. Both levels are laid out anew on every layer, from synthesis to GDS, in the outlines and with
the pins of 1.2.1 (specification, section Speed grade 2.0 at 1.2 GHz). From a clean checkout of 9b4d90f,
``make signoff SIGNOFF_FLAGS=--release`` rebuilt releases 1.0.1 to 1.2.1 equal to their sums, signed off
the tile of 1.2 and the top of 1.2.1 again, and gave SIGNOFF PASS under the release bars to both levels of
2.0 with their goals, with every own check passing; ``make handoff`` then built the set of 2.0 and read it
back clean (run record "Release 2.0 from a clean checkout"). Releases 1.0.1 to 1.2.1 stay as they are.

What changed
~~~~~~~~~~~~

- RTL, model and bench: only ``eco/grade.patch`` on the patches of 1.1 to 1.2.1. It sets REVISION to
  0x0002_0000 in the RTL, the model, the ten case images and the reset check, and ``clk`` to 0.833 ns in
  the design file, which the bench runs at. No RTL change was needed for timing; ``BCAST_STAGES`` stays 2.
  The bench and the released patches are the locked ones.
- Constraints (``constraints/2.0``): ``clk`` at 833 ps; the port budgets stay absolute (AXI 470 ps,
  sideband 330 ps, APB 4 ns); the budgets between the levels derived again from their fixed terms, the S2
  to in_reg margin kept at 141 ps (specification, section Speed grade 2.0 at 1.2 GHz, Budgets).
- Layout: the flows of the releases, with their build folder, netlist and constraints from make
  (``flow/grade.mk``) and the settings of 2.0. The tile has M5 straps on every second slice column for its
  IR drop and keeps its port buffers; the top's chains 0 to 4 start and end in retiming flops, and its
  output port registers are clocked 10 ps after the mean instead of 20. The top's pins are copied from the
  released top.
- Spares and REVISION tie pairs: placed by the flow at the end of each level's clock tree stage, from
  ``eco/spares-2.0.json``: the tile's eight clusters of 20 cells as in 1.2, and 40 clusters of 15 cells with
  two flops at the top, for a reach of 42 um from any register to a spare flop.
- Sign-off: ``signoff/fie_tile-2.0.toml`` and ``signoff/mocoa_fie-2.0.toml``, with the locked limits of
  both levels and goals of ``period_ns`` at most 0.833 and 582 Mpixel/s at least. ``make signoff`` runs
  the steps of 1.2.1 and then lays out, signs off and checks both levels of 2.0; ``make signoff-2.0`` runs
  the steps of 2.0 alone.
- Own checks of 2.0 (``flow/grade_checks.mk``, ``flow/grade_spares.mk``): flat timing, scan flush, spares,
  clock targets of 2.0 (``scripts/clock_targets-2.0.tcl``), summed IR drop, SRAM IR estimate, SLVT share,
  the top's LEF pins against 1.2.1 (new), reset check and error runs, each with a fault case that fails.
- Hand-off: ``make handoff`` builds the set of 2.0 and takes only runs under the release bars;
  ``make handoff-1.2.1`` builds that of 1.2.1.
- For the SoC: the same pins, outline, M9 straps and feed points, and LEF pins equal to those of 1.2.1;
  every other file of the set is new; the clock latency at the macro's registers is longer; REVISION
  0x0002_0000 (integration notes, section Release 2.0).

Verdicts
~~~~~~~~

In the release run at 9b4d90f, 31 of 31 steps passed in 110 min 15 s: ``fie_tile-2.0`` passed 28 checks
and ``mocoa_fie-2.0`` 30, the lock check among them, with both goals met, and every own check of 2.0
passed with its fault case failing. The layouts equal those of the development build at d544fec.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.2.1
     - release 2.0
   * - ``clk`` period at SS; region rate
     - 943 ps; 514 Mpixel/s
     - 833 ps; 582.05 Mpixel/s
   * - tile, setup SS and hold FF
     - +24.2 ps, +11.0 ps
     - +18.7 ps, +11.2 ps
   * - top, func, setup SS and hold FF
     - +32.4 ps, +11.9 ps
     - +7.1 ps, +11.2 ps
   * - top, shift, setup SS and hold FF
     - +102.4 ps, +11.9 ps
     - +78.3 ps, +11.2 ps
   * - flat timing, func, setup SS and hold FF
     - +13.0 ps, +11.7 ps
     - +6.1 ps, +11.8 ps
   * - SLVT share, tile, top and macro
     - 4.5%, 11.1%, 5.5%
     - 7.7%, 17.3%, 9.2%
   * - power at TT on the workload, tile and top
     - 3.95 mW, 188.96 mW
     - 4.47 mW, 204.94 mW
   * - static IR drop, tile (VDD, VSS)
     - 0.46%, 0.43%
     - 0.28%, 0.30%
   * - static IR drop, top (VDD, VSS); summed
     - 2.23%, 2.23%; 2.70%, 2.66%
     - 2.30%, 1.86%; 2.58%, 2.16%
   * - routed cells, tile and top
     - 11,409, 35,302
     - 11,812, 35,155
   * - spares, tile and top; farthest register from a spare flop
     - 160, 660; 47 um reach
     - 160, 600; 19.4 um and 37.1 um (42 um reach)
   * - ``clk`` latency at the registers at SS, hand-off's mean
     - 334.9 ps
     - 396.7 ps

What is open
~~~~~~~~~~~~

- Two clock targets of the top's own check are missed in three attempts each and listed in
  ``scripts/clock_targets-2.0.tcl``: the skew of the registers off the ports reads 75.1 ps against 70 ps,
  and the SRAM clock pins lead the mean by -0.4 to 80.8 ps against 0 to 60 ps (run record "Layouts of
  speed grade 2.0"). Sign-off's clock checks passed.
- The top's clock tree at 833 ps moves by 20 to 40 ps in mean latency and skew with small changes of the
  netlist, so a later all-layer change of 2.0 should expect to balance the tree again.
- The spare sites of the top avoid busy channels that were read from the routed top of 1.2.1.
- The SRAMs are typical-only abstracts, so every top figure that touches them is an estimate.
- Open items of release 1.2.1 stand.

Release 1.2.1
-------------

Release 1.2.1 of Mocoa-FIE is commit 1512d01. It holds STATUS.RD_ERR and STATUS.WR_ERR until software
writes 1 to them, so that software that reads STATUS less often than once a frame no longer loses a bus
error, and REVISION reads 0x0001_0201 (interface document, sections APB registers and Bus error flags). It
is a metal-only ECO on the routed top of release 1.2: the base layers and the masks V6 to M9 are those of
1.2, and the tile does not change. From a clean checkout of 1512d01, ``make signoff SIGNOFF_FLAGS=--release``
rebuilt releases 1.0.1, 1.1 and 1.2 equal to their sums and gave SIGNOFF PASS for the tile of 1.2 and the
top of 1.2.1 under the release bars, and ``make handoff`` built the set of 1.2.1 and read it back clean
(run record "Release 1.2.1 from a clean checkout").

What changed
~~~~~~~~~~~~

- RTL, model and bench: the patch ``eco/sticky.patch``, applied after ``eco/holes.patch`` and
  ``eco/revision.patch``. The held flags in ``fie_apb_regs``, the STATUS write no longer refused, REVISION
  0x0001_0201, the model's REVISION in every case, and the bench's checks of held, cleared and kept flags,
  of clears that meet new errors at every ``pclk`` edge from -1 to 8 after the flag rises, of STATUS writes
  with no error set, and of each reset alone and both. The reset check reads STATUS after both resets. Four
  RTL fault cases that the bench's errors run must fail, and one that the reset check must fail
  (``make sticky-benches check-reset-x-metal``).
- Layout: twelve spares of cluster ``c14`` and its low tie take the logic, by the pin moves of
  ``eco/metal_plan.json``. The stage (``eco/metal.mk``) routes only the 31 changed nets, every other net
  held as fixed wiring, and splices them into the DEF of 1.2 (run record "Metal-only ECO of release 1.2.1
  on the routed top").
- Sign-off: ``signoff/mocoa_fie-metal.toml``, with the same locked limits, a frozen check against the top
  of 1.2 that keeps ports, pins, pin order, outline and base layers and the masks V6 to M9, and goals of 0
  cells added, removed, moved and resized and at most 31 nets rerouted. ``make signoff`` now checks that
  releases 1.0.1, 1.1 and 1.2 are rebuilt unchanged (``check-release-1.2`` with the sums of 1.2), signs off
  the tile of 1.2 and the top of 1.2.1, and runs the own checks on the top of 1.2.1. ``make signoff-1.2``
  keeps the steps of release 1.2.
- Own checks: the spare check counts the fix's spares as used and its flops as registers, the scan trace
  exempts a spare flop only while its clock is on its tie, the shift constraints hold SE at 1 on every flop
  whose SE is off its tie, the mask comparison and the router's rule check against 1.2 gate the stage, and
  make's check pipes keep their status (the spare checks of 1.2 could pass on a failing check).
- For the SoC: only metal and via masks M1 to M6 and V1 to V5 of the top changed; pins, outlines and LEF as
  in 1.2; new GDS, netlist, SPEF and Liberty views of the top; STATUS writes accepted; the ``pclk`` chain
  458 flops long (integration notes, section Release 1.2.1).

Verdicts
~~~~~~~~

In the release run at 1512d01, ``fie_tile-spares`` (the tile of 1.2) passed 29 checks and ``mocoa_fie-metal``
31, with the frozen check of the top (0 changes to ports, pins, pin order, outline, base layers and each of
V6, M7, V7, M8, V8, M9 and V9) and its goals passing, and every own check of 1.2.1 passed with its fault
case failing. The stage's rule check against 1.2 (1 violation on each) and its mask comparison passed in
the same clone at the same commit. The layout equals that of the development build at a8b9f7f.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.2
     - release 1.2.1
   * - top, func, setup SS and hold FF
     - +32.4 ps, +11.9 ps
     - +32.4 ps, +11.9 ps
   * - top, shift, setup SS and hold FF
     - +102.4 ps, +11.9 ps
     - +102.4 ps, +11.9 ps
   * - flat timing, func, setup SS and hold FF
     - +13.0 ps, +11.7 ps
     - +13.0 ps, +11.7 ps
   * - paths through the fix's spares, hold FF and setup SS
     - none
     - +40.4 ps, +5,446 ps (on the stage's parasitics)
   * - skew of the registers off the ports
     - 55.9 ps
     - 55.9 ps
   * - clock slew, sign-off's worst pin
     - 56.4 ps
     - 56.5 ps
   * - power at TT, IR drop of the top, summed IR drop
     - 188.96 mW, 2.23%, 2.70%
     - 188.96 mW, 2.23%, 2.70%
   * - ECO's cells added, removed, moved, resized; nets rerouted
     - 872, 11, 0, 0; 1,085
     - 0, 0, 0, 0; 31
   * - masks changed
     - all
     - M1 to M6 and V1 to V5
   * - scan chain 5 (``pclk``)
     - 456 flops
     - 458 flops, flush 0 mismatches

Spares used against the plan: the plan's twelve spares of cluster ``c14`` and its low tie, and no other;
no hold repair was needed, so the cluster's delay cells and buffers stay free.

What is open
~~~~~~~~~~~~

- A clear has no effect while the frame with the error is still the last frame, and a driver that clears
  right after ``frame_done`` reads the same error again after the next frame (interface document, section
  Bus error flags).
- After the fix, 7 registers lie 47.1 to 49.9 um from a free spare flop, beyond the plan's 47 um reach.
- The finish stage's own timing lines time wires with no parasitics (hold -28.0 ps on the ``scan_in``
  ports); they gate nothing and are left as released. The final report, the spare timing report, flat
  timing and sign-off time the layout on parasitics.
- The release run made the stage's rule check and mask comparison by ``make metal-mocoa_fie`` after
  ``make signoff``; ``make signoff`` includes them since 0ae1647.
- Open items of release 1.2 stand.

Release 1.2
-----------

Release 1.2 of Mocoa-FIE is commit 23220d0. It adds spare cells to the tile and the top, so that faults
found after the base layers are made can be fixed on the metal and via masks alone, and the read-only
REVISION register at ``0x008``, which reads 0x0001_0200 and tells software which metal revision it runs on
(interface document, section APB registers). Both were made as an all-layer ECO on the routed layouts of
release 1.1, every released cell in place. Make still rebuilds releases 1.0.1 and 1.1 exactly.

What changed
~~~~~~~~~~~~

- RTL, model and bench: the patch ``eco/revision.patch``, applied on top of ``eco/holes.patch``, adds
  ``fie_revision`` and the REVISION read with its refused write, the model's value in every case, and the
  bench's checks in every run. The unit bench of the hole counter runs frames of 2^24 - 1 and 2^24 holes and
  sweeps each reset over the whole handshake (``make holes-benches``). The four-state reset check reads HOLES
  and REVISION.
- Spares: clusters of 20 cells (NAND2, NOR2, INV, AOI21, OAI21, AOI22, OAI22, XOR2, AO22, BUF, HB1 delay
  cells, two SDFH scan flops and a tie of each polarity), 8 in the tile (160 cells) and 33 at the top (660),
  placed so that every register lies within 47 um of a spare flop (specification, section Spare cells and
  REVISION of release 1.2; integration notes, section Release 1.2).
- REVISION: each bit is a TIEHI and a TIELO side by side with a keeper NAND2 on both, so a metal fix flips a
  bit by moving one pin.
- Layout: the ECO stages (``eco/spares.mk``) added the spares to the tile and wrote its views again, and
  brought the REVISION logic and the spares into the top of 1.1 (run record "ECO of release 1.2 on both
  levels").
- Sign-off: each level has its own configuration (``signoff/fie_tile-spares.toml``,
  ``signoff/mocoa_fie-spares.toml``) with the same locked limits, a frozen check against its layout of 1.1
  and goals from the plan. ``make signoff`` signs off both levels of 1.2, and ``make signoff-1.1`` keeps the
  steps of release 1.1.
- Constraints: the shift constraints hold SE at 1 on the scan flops only, since the spare flops' SE is tied
  low.
- For the SoC: pins, outlines and LEFs unchanged; new GDS, netlists, SPEF and Liberty views at both levels;
  scan chains as in 1.1; a read of ``0x008`` no longer gets PSLVERR; the spare flops are unclocked registers.

Verdicts
~~~~~~~~

From a clean checkout of 23220d0, ``make signoff SIGNOFF_FLAGS=--release`` passed 15 of 15 steps in 108
min. It found the layouts of releases 1.0.1 and 1.1 rebuilt unchanged, and gave SIGNOFF PASS for
``fie_tile-spares`` (29 checks) and ``mocoa_fie-spares`` (31 checks), each with its frozen check and the
ECO's goals. ``make handoff`` then built the set of 1.2 at the same commit and read it back clean (run
record "Release 1.2 from a clean checkout").

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.1
     - release 1.2
   * - tile, setup SS and hold FF
     - +25.6 ps, +11.0 ps
     - +24.2 ps, +11.0 ps
   * - top, func, setup SS and hold FF
     - +32.4 ps, +11.9 ps
     - +32.4 ps, +11.9 ps
   * - top, shift, setup SS and hold FF
     - +101.3 ps, +11.9 ps
     - +102.4 ps, +11.9 ps
   * - flat timing, func, setup SS and hold FF
     - +13.6 ps, +11.6 ps
     - +13.0 ps, +11.7 ps
   * - skew of the registers off the ports
     - 55.9 ps
     - 55.9 ps
   * - clock slew, sign-off's worst pin
     - 56.1 ps
     - 56.4 ps
   * - power at TT, IR drop of the top, summed IR drop
     - 188.97 mW, 2.24%, 2.70%
     - 188.96 mW, 2.23%, 2.70%
   * - SLVT share, top and macro
     - 11.4%, 5.6%
     - 11.1%, 5.5%
   * - spares, tile and top
     - none
     - 160 (1.40%) and 660 (1.87%), every register within 47 um of a spare flop (20.3 and 43.0 um)
   * - ECO's cells added, removed, moved, resized; nets rerouted
     - top: 680, 59, 0, 0; 1,843
     - tile: 160, 0, 0, 0; 37. Top: 872, 11, 0, 0; 1,085

What is open
~~~~~~~~~~~~

- The first fix on metal alone, release 1.2.1, will need the spare checks to count a used spare flop as a
  register that must be on a chain (design review, row J), a frozen check that keeps the base layers (row R),
  and a clock check of the leaf that a new flop takes (row M).
- The nets-rerouted goal of the top was raised from 1,000 to 1,200 after the second trial, which moved 734
  released nets aside for 332 that changed.
- The first release run at c7b9b2a failed sign-off's slew limit by 7 ps at a weak inverter of the REVISION
  read logic, and its hand-off read-back failed on the shift constraints' hold of the spares' tied SE pins.
  Both were mended at a6dd681 and 23220d0 and the release run was made again from a clean checkout.
- Open items of release 1.1 that 1.2 leaves: the top's worst clock pin at 56.1 ps against 60 ps, the
  closest functional paths not measured again, and the hold delay cells over their aim.

Release 1.1
-----------

Release 1.1 of Mocoa-FIE is commit f216e7b. It adds one read-only register, HOLES at ``0x03C``, which
reports the number of hole pixels that the last completed frame wrote, so that the display software can
tune THRESHOLD without reading the frame back (interface document, section APB registers). It was made as
a functional ECO on the routed top of release 1.0.1. The tile, the released sources and the released
layout stages are unchanged, and make still rebuilds release 1.0.1 exactly.

What changed
~~~~~~~~~~~~

- RTL, model and bench: the patch ``eco/holes.patch`` adds ``fie_holes`` (the count of each frame's hole
  pixels and its four-phase crossing to ``pclk``), the HOLES read and its refused write, the model's count,
  and the bench's checks of HOLES after every frame, across the update and after each reset. make applies
  it to a copy of the released sources in the build.
- Layout: the ECO stage (``eco/*.tcl``) brought the patched netlist into the routed top of 1.0.1 with
  every released cell held in place: 680 cells added (92 flops), the 59 cells of the old read multiplexer
  removed, none moved or resized, 1,843 nets rerouted. The new flops joined scan chains 1 and 5
  (specification, section ECO of release 1.1; run record "ECO of release 1.1 on the routed top").
- Sign-off: the ECO'd top has its own configuration (``signoff/mocoa_fie-eco.toml``) with the same locked
  limits, a frozen check against the released top and goals on its figures. ``make signoff`` signs off
  the tile and the ECO'd top, and ``make handoff`` builds the set from the ECO'd top.
- For the SoC: pins, outline and LEF unchanged; new GDS, netlist, SPEF and Liberty views; chains 1 and 5
  longer; a read of ``0x03C`` no longer gets PSLVERR (integration notes, section Release 1.1).

Verdicts
~~~~~~~~

From a clean checkout of 6a83e9f, ``make signoff SIGNOFF_FLAGS=--release`` passed 13 of 13 steps in 73
min 48 s, with SIGNOFF PASS for ``fie_tile`` (28 checks) and ``mocoa_fie-eco`` (31 checks, the frozen
check and the ECO's goals among them). ``make handoff`` first failed on an argument fault of the
read-back script, fixed at f216e7b, which touches no sign-off input. At f216e7b, in the same build,
it built the set of 23 files and read it back clean, 15 of 15 parts, and its fault case failed on every
damage (run record "Release 1.1 from a clean checkout").

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure of the top
     - release 1.0.1
     - release 1.1
   * - sign-off, func, setup SS and hold FF
     - +32.4 ps, +11.9 ps
     - +32.4 ps, +11.9 ps
   * - sign-off, shift, setup SS and hold FF
     - +151.4 ps, +11.9 ps
     - +101.3 ps, +11.9 ps
   * - flat timing, func, setup SS and hold FF
     - +13.6 ps, +11.6 ps
     - +13.6 ps, +11.6 ps
   * - skew of the registers off the ports
     - 58.0 ps
     - 55.9 ps
   * - clock slew, sign-off's worst pin
     - 38.7 ps
     - 56.1 ps
   * - routed cells, SLVT share
     - 33,820, 11.3%
     - 34,441, 11.4%
   * - power at TT
     - 188.91 mW
     - 188.97 mW
   * - static IR drop, VDD and VSS, and summed with the tile
     - 2.22%, 2.24%; 2.68%, 2.66%
     - 2.24%, 2.23%; 2.70%, 2.66%

What stays open
~~~~~~~~~~~~~~~

Everything listed for release 1.0.1 stands. In addition, the sign-off and the hand-off of this release ran
at two commits (6a83e9f and f216e7b) in one build; a clean run of both at f216e7b was not made. No case
drives the count above 6,299, so bits 13 to 24 are covered by sign-off's equivalence and RTL checks and
not by the bench. The worst clock pin of the top is a new flop, at 56.1 ps against the 60 ps target.

Release 1.0.1
-------------

Release 1.0.1 of Mocoa-FIE is commit c14a67b. It closes faults of the 1.0 hand-off that an SoC team
would meet first. The RTL is unchanged, and make rebuilt both layouts as in release 1.0, cell for cell,
with the same timing, power and IR figures (run record "Release 1.0.1 from a clean checkout").

What changed
~~~~~~~~~~~~

- Scan shift is timed at every register. The shift constraints hold ``scan_en`` at 1 on the scan flops'
  select pins and the tiles' ``scan_en`` pins, where release 1.0 held it on the port. With the clock
  gates' test enables held at 1, OpenSTA drops the only arc of the kit's gate that passes a rising edge,
  and OpenROAD left 3,282 endpoints of the top and 1,504 of the tile untimed in shift. Both are now 0 at
  every corner. The one gate on ``pclk`` has its checks on SE disabled in shift, since ``scan_en``
  reaches it from ``clk`` and holds during shift. Sign-off gave the same slacks as before.
- The hand-off read-back fails on any untimed endpoint or other constraint gap, with the handed-off files
  and with the project's, in every mode and corner. Its fault case gained a shift file that holds
  ``scan_en`` on the port, which fails it.
- GDS files are written without dates, so two streams of one database are byte-identical, and the
  handed-off constraint files no longer name the commit. A GDS streamed again after sign-off therefore
  keeps the sum that sign-off recorded, which the levels check and the manifest rely on. The top's power
  once read 125.6 mW in a run whose levels check had failed after such a stream, because the tiles then
  counted at no power. The summed IR check now fails a top run whose levels check did not pass.
- The integration notes give the top's power by part and the drop with each SRAM counted once. Sign-off
  counts the SRAMs' Liberty power (42.0 mW) on top of the specification's 60 mW, so its 188.9 mW and its
  drops of 2.22% and 2.24% are pessimistic. Counted once, the macro draws 146.9 mW and the top's drops
  are 2.07% and 2.08% (``make ir-sram-estimate``). The locked limits and the signed-off figures are kept.
- The integration notes explain why the router's own report gives outputs up to 46 ps less slack than
  sign-off, and state that the handed-off constraints reproduce sign-off's figures.
- The README and the run record name the top's closest path that carries function in func mode, +57.0
  ps at SS, beside sign-off's closest, a scan path between tiles at +32.4 ps.

Verdicts
~~~~~~~~

From a clean checkout of c14a67b, ``make signoff SIGNOFF_FLAGS=--release`` passed 12 of 12 steps and
``make handoff`` built the set of 23 files and read it back clean, 15 of 15 parts (run record "Release
1.0.1 from a clean checkout").

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - level
     - verdict of ``signoff run --release``
     - run record
   * - ``fie_tile``
     - SIGNOFF PASS, 28 checks passed
     - Release 1.0.1 from a clean checkout
   * - ``mocoa_fie``
     - SIGNOFF PASS, 30 checks passed
     - Release 1.0.1 from a clean checkout

The figures of release 1.0 below stand unchanged. Sign-off's closest paths of the top in func mode are
scan paths (+32.4 ps at SS between tiles, +11.9 ps at FF into a scan input). The closest paths that carry
function have +57.0 ps at SS, from the broadcast into ``g_tile[15]``, and +17.0 ps at FF, into an output
SRAM. Flat timing gives +148.2 ps at SS in shift, and +13.6 ps in func.

What stays open
~~~~~~~~~~~~~~~

Everything listed for release 1.0 below stands, except the untimed endpoints in shift, which are closed.
In addition, the handed-off SPEF is the flow's extraction, which gives the vias no resistance, and its
port slacks lie a few ps from sign-off's (median 3.0 ps at SS setup).

Release 1.0
-----------

Release 1.0 of Mocoa-FIE is commit 52ec239. It holds the RTL of the engine, frozen at 4402c34, its
testbench, the constraints of each mode, the layout flows of the tile ``fie_tile`` and the top
``mocoa_fie``, the sign-off configuration of both levels, and the documents: the specification, the
interface document, the design-review table and the integration notes. The hard macro ``mocoa_fie`` is an
L of 534.384 x 255.150 um with sixteen tiles and fourteen SRAMs, signed off at 1.06 GHz (0.943 ns at
SS, 0.63 V, 100 C).

From a clean checkout of 52ec239, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt both levels from
synthesis to GDS, ran both whole sign-off runs under the release bars and the project's own checks on the
routed levels, and ``make handoff`` built and read back the hand-off set (run record "Release 1.0 from a
clean checkout").

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - level
     - verdict of ``signoff run --release``
     - run record
   * - ``fie_tile``
     - SIGNOFF PASS, 28 checks passed
     - Release 1.0 from a clean checkout
   * - ``mocoa_fie``
     - SIGNOFF PASS, 30 checks passed
     - Release 1.0 from a clean checkout

Nothing stands in ``signoff/pending`` or ``tb/pending``, and the release bars opened no item that the
ordinary runs had passed.

Targets and results
~~~~~~~~~~~~~~~~~~~

The figures are those of the release run, which equal the recorded ones in ``runs/signoff.csv``. Every
timing, power and IR figure of the top rests on the SRAMs' typical-only views and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - target
     - specification
     - release 1.0
   * - region rate without memory stalls
     - a region every 528 cycles
     - 528 cycles, 514 Mpixel/s
   * - output against the reference model
     - bit-exact in every bench run
     - 11 of 11 runs bit-exact
   * - tile setup at SS, hold at FF
     - 0 ps or better
     - +25.6 ps, +11.0 ps (shift +1,846 ps, +11.0 ps)
   * - top setup at SS, hold at FF
     - 0 ps or better
     - +32.4 ps, +11.9 ps (shift +151.4 ps, +11.9 ps)
   * - flat timing of the whole macro
     - 0 ps or better
     - +13.6 ps at SS, +11.6 ps at FF
   * - clock slew at TT
     - at most 60 ps
     - tile 28.7 ps, top 38.7 ps
   * - top clock targets (specification, section Clock targets)
     - each met
     - skew off the ports 58.0 ps (at most 60), port registers within 40.1 ps
       of the mean (47), mean latency 357.3 ps (400)
   * - static IR drop, top and summed
     - 2.5% and 3% per rail
     - top 2.22% and 2.24%, summed 2.68% and 2.66%
   * - SLVT share
     - at most 32%
     - tile 4.5%, top 11.3%, macro 5.6%
   * - DRC, LVS
     - no class of error beyond a stock block's
     - 0 outside the stock classes, LVS clean, at both levels
   * - power at TT on the workload
     - none set
     - tile 3.95 mW, macro 188.9 mW

Hand-off set
~~~~~~~~~~~~

``make handoff`` writes the set to ``build/handoff/set``: the macro's GDS with the tiles merged, LEF,
Liberty at SS, TT and FF, routed netlist and SPEF, stand-alone constraints for each mode and corner, the
tile's views, and the tile's slice-placement script with the files that it sources. The manifest lists
each file with its size and SHA-256, the commit and both sign-off verdicts. The set is described in the
integration notes (section Hand-off set).

What is open or limited
~~~~~~~~~~~~~~~~~~~~~~~

- The SRAMs are the kit's fakeram abstracts, with typical-only timing views and no layout. They are black
  boxes to DRC and LVS and empty cells in the GDS, which the SoC must merge (integration notes, section
  SRAMs), and every figure of the top that they touch is an estimate.
- The top has 3,156 hold delay cells against an aim of 2,000. Most hold against the OCV of clock paths of
  300 to 400 ps that their ends do not share (run record "Top clock tree closure").
- The top's clock tree is the tree builder's, with the tiles, SRAMs and output port registers put on
  their aims by hand. A designed trunk was tried in four versions and not carried on, and input port
  registers and tiles could not be clocked early enough to pay (same record).
- The skew of the top's registers off the ports, 58.0 ps, lies 2 ps under its target.
- The top's 33,820 routed cells exceed the 28,000 that the sign-off size check applies to its
  synthesized netlist (14,878), because scan, clock trees, repair buffers and hold cells come on top.
- The DRC deck ran on 281 of the top's 1,404 windows. The kit has no antenna rules and no LVS deck, so
  LVS traced metal and vias to the cells' pins.
- The bump plan of the top's IR analysis is the project's own, and the SRAM powers are the requirement's
  figures. An SoC bump map needs the analysis again.
- The RTL testbench never raises ``scan_en``. Scan shift is covered by the flush of both levels'
  netlists, which runs without cell delays, and by sign-off's timing of the shift mode.
- One mutant survives (``drain_index == k`` stuck at 1 in one store entry's clear), reasoned equivalent
  from the region schedule.
- The macro's LEF gives the bounding box as its SIZE, since the kit has no OVERLAP layer; its obstructions
  follow the L.
- In the shift mode, OpenROAD's timer, which the hand-off read-back uses, passes no rising clock edge
  through a clock gate whose enable is held, so it leaves the registers behind the gates without a clock.

Targets and measured results of releases 1.0 to 2.0
---------------------------------------------------

The README's table of targets as it stood at release 2.0, each figure with the commit and the run record
(by title) that gave it. Figures that rest on the SRAMs' typical-only views are estimates, and every
timing, power and IR figure of the top does. The table is Markdown, as the README gave it.

.. code-block:: text

   | target | specification | measured | commit, run |
   |---|---|---|---|
   | sustained rate without memory stalls | a region every 528 cycles | 528 cycles, band changes included; 514 Mpixel/s | 471f3f0, Top-level testbench and mutants on the RTL |
   | output bit-exact against the reference model | every bench run | 11 of 11 runs pass, released and patched, HOLES compared after every frame, REVISION read in every run | 471f3f0, same record; 23220d0, Release 1.2 from a clean checkout |
   | mutants caught, all and control | 85%, 70% | top 30/30 and 19/20; tile 30/30 and 20/20; patched tops of 1.1 and 1.2 30/30 and 19/20 | 91b4961, same record (CI draw); 6a83e9f, Release 1.1 from a clean checkout; 23220d0, Release 1.2 from a clean checkout |
   | line and branch coverage | 90% | 100% and 100% at both levels and on the patched tops | 91b4961, same record (CI run); 23220d0, Release 1.2 from a clean checkout |
   | cells per tile | about 22,000 (at most 44,000) | 9,880 synthesized, 11,249 routed | 84ce44c, First synthesis of the tile and the top; d730a2e, First whole sign-off of the routed tile |
   | cells of the top's own logic | about 14,000 (at most 28,000) | 14,878 synthesized, 33,820 routed with scan, trees and 3,156 hold cells; release 1.1: 15,345 synthesized, 34,441 routed; release 1.2: 15,352 synthesized, 35,302 routed with 660 spares | 9047792, Top clock tree closure; 23220d0, Release 1.2 from a clean checkout |
   | tile count | 12 to 16 | 16, 213,804 routed cells in all | specification, Tile count; 9047792, Top clock tree closure |
   | tile setup at SS, hold at FF | 0 ps or better | +24.2 ps, +11.0 ps with the spares (+25.6 ps, +11.0 ps before) | 23220d0, Release 1.2 from a clean checkout; d730a2e, First whole sign-off of the routed tile |
   | top setup at SS, hold at FF | 0 ps or better | +32.4 ps, +11.9 ps, both on scan paths (shift +102.4 ps, +11.9 ps) | 23220d0, Release 1.2 from a clean checkout |
   | top setup at SS, hold at FF, paths that carry function | 0 ps or better | +57.0 ps (broadcast into a tile), +17.0 ps (into an output SRAM), release 1.0.1, not measured again for 1.1 | c14a67b, Release 1.0.1 from a clean checkout |
   | flat timing, setup at SS, hold at FF | 0 ps or better | +13.0 ps inside the tiles (shift +99.2 ps), +11.7 ps inside the tiles | 23220d0, Release 1.2 from a clean checkout |
   | clock slew at TT | at most 60 ps | tile 28.7 ps, top 56.4 ps at a flop of release 1.1 (38.7 ps in release 1.0.1) | 23220d0, Release 1.2 from a clean checkout |
   | clock targets | specification, section Clock targets | tile skew 11.3 ps, insertion 149.3 ps; top skew off the ports 55.9 ps (at most 60), mean latency 358.2 ps (at most 400), port registers within 39.5 ps of the mean, tiles 7.3 ps after it | 23220d0, Release 1.2 from a clean checkout |
   | hold delay cells at the top | at most 2,000 (aim) | 3,156, missed: OCV on unshared clock paths; the ECO added 134 | 9047792, Top clock tree closure |
   | tile utilization and aspect | 58%, 1:1 to 1.4:1 | 58.1% synthesized, 63.5% routed; 1.33 | d730a2e, First whole sign-off of the routed tile |
   | channels between tiles | at most 12 um | 11.88 um | a7cc7f3, Top outline from the hardened tile |
   | SLVT share | at most 32% of cells | tile 4.5%, top 11.1%, macro 5.5% (routed, spares included) | 23220d0, Release 1.2 from a clean checkout |
   | static IR drop, tile | 0.5% per rail | VDD 0.46%, VSS 0.43% | d730a2e, First whole sign-off of the routed tile |
   | static IR drop, top | 2.5% per rail | VDD 2.23%, VSS 2.23%; 2.08% and 2.07% with each SRAM counted once | 23220d0, Release 1.2 from a clean checkout |
   | static IR drop, tile and top summed | 3% per rail | VDD 2.70%, VSS 2.66% | 23220d0, Release 1.2 from a clean checkout |
   | DRC, LVS | no class of error beyond a stock block's | 0 outside the stock classes at both levels, LVS clean | d730a2e; 9047792 |
   | sign-off, tile | SIGNOFF PASS | SIGNOFF PASS (`fie_tile-spares`, release bars) | 23220d0, Release 1.2 from a clean checkout |
   | sign-off, top | SIGNOFF PASS | SIGNOFF PASS (`mocoa_fie-spares`, release bars) | 23220d0, Release 1.2 from a clean checkout |
   | ECO of release 1.1: cells added, removed, moved, resized, nets rerouted | goals of the plan: at most 800, 59, 0, 0, 2,000 | 680, 59, 0, 0, 1,843; frozen check 6 of 6 | 6a83e9f, Release 1.1 from a clean checkout; ECO of release 1.1 on the routed top |
   | spare cells, share of routed cells | 1% to 2% of each level, flops at least a tenth | tile 160 (1.40%), 16 flops; top 660 (1.87%), 66 flops | 23220d0, Release 1.2 from a clean checkout |
   | register to the nearest spare flop | at most 47 um (specification, section Spare cells and REVISION of release 1.2) | tile 20.3 um, top 43.0 um | 23220d0, Release 1.2 from a clean checkout |
   | ECO of release 1.2, tile: cells added, removed, moved, resized, nets rerouted | goals of the plan: at most 160, 0, 0, 0, 200 | 160, 0, 0, 0, 37; frozen check 5 of 5 | 23220d0, Release 1.2 from a clean checkout |
   | ECO of release 1.2, top: cells added, removed, moved, resized, nets rerouted | goals of the plan: at most 900, 100, 0, 0, 1,200 (first 1,000) | 872, 11, 0, 0, 1,085; frozen check 6 of 6 | 23220d0, Release 1.2 from a clean checkout; ECO of release 1.2 on both levels |
   | bench, coverage and mutants of the design of 1.2.1 | every run bit-exact; 90%; 85% and 70% | 15 of 15 bench items, the errors run with held, cleared and kept flags and clears against errors at pclk edges -1 to 8; 100% and 100%; 30/30 and 19/20 | bb8da76, Metal-only ECO of release 1.2.1 on the routed top |
   | sign-off, top of 1.2.1 | SIGNOFF PASS | SIGNOFF PASS (`mocoa_fie-metal`, 31 checks, release bars), with the tile of 1.2 (`fie_tile-spares`, 29 checks) | 1512d01, Release 1.2.1 from a clean checkout |
   | top of 1.2.1, setup at SS and hold at FF | 0 ps or better | func +32.4 ps, +11.9 ps; shift +102.4 ps, +11.9 ps; flat +13.0 ps, +11.7 ps; clock slew 56.5 ps; skew off the ports 55.9 ps; paths through the fix's spares +5,446 ps and +40.4 ps | 1512d01, Release 1.2.1 from a clean checkout; 143ea0d, Metal-only ECO of release 1.2.1 on the routed top (spare paths) |
   | ECO of release 1.2.1, top: cells added, removed, moved, resized, nets rerouted | goals of the plan: 0, 0, 0, 0, 31 | 0, 0, 0, 0, 31; frozen check 12 of 12 | 1512d01, Release 1.2.1 from a clean checkout |
   | masks that the metal fix of 1.2.1 changes | M8 and M9 unchanged at least; the plan holds V6 to M9 | M1 to M6 and V1 to V5 changed; V6, M7, V7, M8, V8, M9 and V9 unchanged; base layers unchanged; router's rule check 1 violation as in 1.2 | 1512d01, Release 1.2.1 from a clean checkout |
   | register to the nearest free spare flop after 1.2.1 | 47 um for the plan's flops | 43.0 um to the flops as placed; 49.9 um to the 64 left, 7 registers over 47 um (accepted, specification) | 1512d01, Release 1.2.1 from a clean checkout |
   | sustained rate of 2.0 | 582 Mpixel/s at 833 ps | 582.05 Mpixel/s at 528 cycles a region; goal met in both runs of 2.0 | 9b4d90f, Release 2.0 from a clean checkout |
   | bench, coverage and mutants of the design of 2.0 | every run bit-exact; 90%; 85% and 70% | top 15 of 15 at 0.833 ns, 100% and 100%, 30/30 and 19/20; tile 14 of 14, 100% and 100%, 30/30 and 20/20 | 9b4d90f, Release 2.0 from a clean checkout (sign-off runs); eb95486, Layouts of speed grade 2.0 |
   | sign-off of 2.0, tile and top | SIGNOFF PASS under the release bars | SIGNOFF PASS under the release bars (28 and 30 checks, the lock check among them) in the release run | 9b4d90f, Release 2.0 from a clean checkout |
   | hand-off set of 2.0 | read back clean, only from release runs | 23 files, read-back 15 of 15, fault case 12 of 15 failed | 9b4d90f, Release 2.0 from a clean checkout |
   | 2.0: tile setup at SS, hold at FF | 0 ps or better | +18.7 ps, +11.2 ps | 9b4d90f, Release 2.0 from a clean checkout; d544fec, Layouts of speed grade 2.0 |
   | 2.0: top setup at SS, hold at FF | 0 ps or better | func +7.1 ps, +11.2 ps; shift +78.3 ps, +11.2 ps; flat func +6.1 ps, +11.8 ps | 9b4d90f, Release 2.0 from a clean checkout; d544fec, Layouts of speed grade 2.0 |
   | 2.0: paths at placement by cause | every class met or given a fix | top port budgets -20.9 ps in the study, met after the chains' retiming flops; every other class met | b1c6dac, Feasibility of speed grade 2.0 at placement |
   | 2.0: clock targets | specification, section Speed grade 2.0 at 1.2 GHz | port registers -26.5 to +27.7 ps (41.7), mean latency 423.2 ps (430), tiles -6.4 ps and 45.0 ps; missed and listed: skew off the ports 75.1 ps (70), SRAM lead -0.4 to 80.8 ps (0 to 60) | 9b4d90f, Release 2.0 from a clean checkout; d544fec, Layouts of speed grade 2.0 |
   | 2.0: static IR drop, tile, top and summed | 0.5%, 2.5%, 3% per rail | tile 0.28% and 0.30%, top 2.30% and 1.86%, summed 2.58% and 2.16% | 9b4d90f, Release 2.0 from a clean checkout; d544fec, Layouts of speed grade 2.0 |
   | 2.0: power at TT on the workload | none | tile 4.47 mW, top 204.94 mW (1.2.1: 3.95 mW, 188.96 mW); by part in the layouts' record | 9b4d90f, Release 2.0 from a clean checkout; d544fec, Layouts of speed grade 2.0 |
   | 2.0: SLVT share | at most 32% | tile 7.7%, top 17.3%, macro 9.2% | 9b4d90f, Release 2.0 from a clean checkout; d544fec, Layouts of speed grade 2.0 |
   | 2.0: spare cells and reach | 1% to 2% of each level, flops a tenth, 42 um | tile 160 (1.35%), 19.4 um; top 600 (1.71%) in 40 clusters of 15, 37.1 um | 9b4d90f, Release 2.0 from a clean checkout; d544fec, Layouts of speed grade 2.0 |
   | 2.0: top's LEF pins against 1.2.1 | equal | 727 pins and 824 shapes equal | 9b4d90f, Release 2.0 from a clean checkout; d544fec, Layouts of speed grade 2.0 |
