# Mocoa-FIE

Mocoa-FIE is the depth-based frame interpolation engine of a headset display SoC. It reads two rendered
frames over a 256-bit AXI4 read port, moves every source pixel along its motion vector scaled to the
output phase, keeps the nearest splat per output pixel and source, blends the two sources and writes the
in-between frame over a 256-bit AXI4 write port, so that the headset shows 90 frames per second from 45
rendered ones. It is programmed over APB3 and started by the display controller with `frame_start`.

The block is one ASAP7 hard macro at 1.06 GHz (0.943 ns at SS, 0.63 V, 100 C), and in its speed grade,
release 2.0, at 1.20 GHz (0.833 ns): a control top,
`mocoa_fie`, an L of 534.384 x 255.15 um with its northeast quarter left to the display compositor,
holding 12 window SRAMs, 2 output SRAMs and sixteen instances of one hardened tile, `fie_tile`. Each tile
computes a 4 x 4 block of every 16 x 16 output region.

![routed top of release 2.0](runs/grade-2.0-top-routed.png)

![routed tile of release 2.0](runs/grade-2.0-tile-routed.png)

![routed top of release 1.2.1](runs/mocoa_fie-metal-routed.png)

![wiring of the metal fix of release 1.2.1 around cluster c14, by layer, used spares outlined in green](runs/mocoa_fie-metal-fix.png)

![spare cells (red), used ones (green) and REVISION ties (blue) of release 1.2.1 at the top](runs/mocoa_fie-metal-spares.png)

![spare cells of release 1.2 in the tile](runs/fie_tile-spares.png)

The specification, the interface, the design-review table and the integration notes are in `doc/`.
Run records are in `runs/`, with the table of runs in `runs/runs.csv` and the recorded sign-off figures
in `runs/signoff.csv`.

## Status

Release 2.0 is commit 9b4d90f. It is the speed grade of release 1.2.1: the same function at a compute
clock of 1.20 GHz (833 ps at SS), laid out anew on all layers in the same outline and pins, for 582
Mpixel/s, with REVISION reading 0x0002_0000 (specification, section Speed grade 2.0 at 1.2 GHz). The only
RTL change is the REVISION value (`eco/grade.patch`); both levels are built by the flows of the releases
with the grade's constraints and settings (`flow/grade.mk`). From a clean checkout of 9b4d90f, `make
signoff SIGNOFF_FLAGS=--release` passed 31 of 31 steps in 110 min: it rebuilt releases 1.0.1 to 1.2.1 equal
to their sums, signed off the tile of 1.2 and the top of 1.2.1 again, gave SIGNOFF PASS under the release
bars to both levels of 2.0 (`fie_tile-2.0`, 28 checks; `mocoa_fie-2.0`, 30 checks; goals 0.833 ns and
582.05 Mpixel/s met), and every own check on 2.0 passed, the clock check with two targets that three
attempts each missed and that stand listed: the lead of the SRAM clock pins (-0.4 to 80.8 ps against 0 to
60 ps) and the skew of the registers off the ports (75.1 ps against 70 ps). `make handoff` then built the
set of 2.0 and read it back clean at the same commit (run records "Feasibility of speed grade 2.0 at
placement", "Layouts of speed grade 2.0" and "Release 2.0 from a clean checkout"). The release notes
(`doc/release.rst`) list what changed and what is open, and the integration notes what changes for the
SoC. Later commits add documents and run CI in lanes.

Release 1.2.1 is commit 1512d01. It holds STATUS.RD_ERR and STATUS.WR_ERR until software writes 1 to them,
and REVISION reads 0x0001_0201. It is a metal-only ECO on the routed top of release 1.2, built from twelve
spare cells of cluster c14 and its low tie: only the masks M1 to M6 and V1 to V5 of the top change, and the
tile is that of 1.2. The RTL, model and bench changes are the patch `eco/sticky.patch` on the patches of 1.1
and 1.2, and the stage is in `eco/metal.mk`. From a clean checkout of 1512d01, `make signoff
SIGNOFF_FLAGS=--release` rebuilt the layouts of releases 1.0.1, 1.1 and 1.2 equal to their sums and gave
SIGNOFF PASS under the release bars for the tile of 1.2 (`fie_tile-spares`, 29 checks) and the top of 1.2.1
(`mocoa_fie-metal`, 31 checks, its frozen check with base layers and the masks V6 to M9, and the goals of 0
cells added, removed, moved or resized and 31 nets rerouted), with every own check passing; the stage's
rule check and mask comparison passed at the same commit, and `make handoff` built the set of 1.2.1 and read
it back clean (run records "Metal-only ECO of release 1.2.1 on the routed top" and "Release 1.2.1 from a
clean checkout"). The release notes (`doc/release.rst`) list what changed and what is open. Later commits
add records, a report of the paths through the fix's spares, and the stage's gates to `make signoff`.

Release 1.2 is commit 23220d0. It adds spare cells to both levels (8 clusters of 20 cells in the tile, 33 at
the top, every register within 47 um of a spare flop), so that later fixes can be made on metal alone, and
the read-only REVISION register (0x008, reading 0x0001_0200), each bit a pair of tie cells that a metal fix
can swap. Both are an all-layer ECO on the routed layouts of release 1.1. The RTL, model and bench changes
are the patch `eco/revision.patch` on top of `eco/holes.patch`, and the stages are in `eco/spares.mk`.
From a clean checkout of 23220d0, `make signoff SIGNOFF_FLAGS=--release` rebuilt the layouts of releases
1.0.1 and 1.1 unchanged and gave SIGNOFF PASS for both levels of 1.2 (`fie_tile-spares`,
`mocoa_fie-spares`, each with its frozen check and goals) under the release bars, with every own check
passing, and `make handoff` built the set of 1.2 and read it back clean at the same commit (run records
"ECO of release 1.2 on both levels" and "Release 1.2 from a clean checkout"). The release notes
(`doc/release.rst`) list what changed and what is open. Release 1.2 stays buildable by `make signoff-1.2`,
and `make signoff` checks its layouts against their sums. Release 1.1 (f216e7b) stays buildable by
`make signoff-1.1`, and release 1.0.1 (c14a67b) by `make signoff-1.0.1`. Nothing stands in
`signoff/pending` or `tb/pending`.

RTL freeze: the released RTL is frozen as it stands at 4402c34. The only RTL changes since, the HOLES
register of release 1.1 and the REVISION register of release 1.2, were asked for as new functions and are
carried by `eco/holes.patch` and `eco/revision.patch`, so the released files are untouched.

## Targets and measured results

Each figure names the commit and the run record (by title) that gave it. Figures that rest on the
SRAMs' typical-only views are estimates, and every timing, power and IR figure of the top does.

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

## What is open

- 2.0: the lead of the top's SRAM clock pins on the registers' mean reads -0.4 to 80.8 ps against 0 to 60 ps,
  missed in three attempts and listed in `scripts/clock_targets-2.0.tcl`. The SRAMs' clock buffers are fed
  from nets of the tree within 40 um and cannot each reach their aim of 50 ps; moving them after the feed
  cost the top 30 ps of setup.
- 2.0: the skew of the top's registers off the ports reads 75.1 ps against 70 ps, missed in three attempts
  and listed in `scripts/clock_targets-2.0.tcl`; a few dozen registers, the broadcast's S2 branch registers
  and retiming flops of the tile chains among them, lie up to 35 ps after the bulk.
- 2.0: the top's clock tree moves by 20 to 40 ps in mean latency and skew with small changes of the netlist,
  so every fix of 2.0 was judged on a whole routed run.
- The metal fix's finish stage prints timing lines made on wires with no parasitics (hold -28.0 ps on the
  `scan_in` ports); they gate nothing and the stage is left as released. The final report, the report of
  the paths through the spares (`make metal-spare-timing-mocoa_fie`), flat timing and sign-off time the
  layout on parasitics. The ECOs of 1.1 and 1.2 print such lines before their repair.
- The release run of 1.2.1 made the stage's rule check and mask comparison by `make metal-mocoa_fie` after
  `make signoff`, in the same clone; `make signoff` runs them since 0ae1647.
- In 1.2.1 a clear of RD_ERR or WR_ERR has no effect while the frame with the error is still the last frame,
  so a driver that clears right after `frame_done` reads the same error again after the next frame
  (interface document, section Bus error flags).
- After the fix of 1.2.1, 7 registers beside the register file and the first broadcast branch lie 47.1 to
  49.9 um from a free spare flop, beyond the plan's reach.
- The router does not judge end-of-line and corner spacing against held (special) wiring in the metal fix's
  scratch copy; the rule check of the final layout against 1.2 is the gate for them, and sign-off's DRC
  covers the kit's deck.
- The nets-rerouted goal of the top of 1.2 was raised from the plan's 1,000 to 1,200 after the second
  trial moved 734 released nets aside for 332 that changed; the release run rerouted 1,085.
- The first release run of 1.2, at c7b9b2a, failed sign-off's slew limit by 7 ps and its read-back on the
  shift constraints; both were mended before the release run at 23220d0 (run record "Release 1.2 from a
  clean checkout").
- The hole counter's top bits and resets within 5 `pclk` cycles of `frame_done` are covered by the unit
  bench of `fie_holes` and its reset sweep, not through the whole top.
- The top's worst clock pin is a flop of the ECO of 1.1, at 56.4 ps against the 60 ps target.
- The closest functional paths of the top (+57.0 ps and +17.0 ps in release 1.0.1) were not measured
  again for 1.1 or 1.2.
- The top has 3,156 hold delay cells against an aim of 2,000. Most hold against the OCV of clock paths
  of 300 to 400 ps that they do not share, on logic, the tile pins and the AXI read data inputs.
- A designed clock trunk did not beat the tree builder's tree in four versions, and input port registers
  and tiles could not be clocked early enough to pay (run record "Top clock tree closure").
- The top's skew of the registers off the ports, 55.9 ps since release 1.1 (58.0 ps in 1.0.1), is within
  4.1 ps of its 60 ps target.
- The top's 33,820 routed cells exceed the 28,000 ceiling that sign-off applies to its synthesized
  netlist (14,878), because scan, clock trees, buffers and hold cells come on top.
- The SRAMs are the kit's fakeram abstracts with typical-only timing and no layout, so they are black
  boxes to DRC and LVS, empty cells in the GDS, and every top figure that they touch is an estimate.
- DRC ran on 281 of the top's 1,404 windows, and the kit has no antenna rules and no LVS deck, so LVS
  traced only metal and vias to the cells' pins.
- The bump plan of the top's IR analysis (bumps 43.2 um apart, three feed points under each pad) is the
  project's own assumption, and the SRAM powers are the requirement's figures.
- The RTL bench never raises `scan_en`, so scan shift is covered only by the netlist flush of both
  levels, which runs without cell delays, and by sign-off's timing of the shift mode.
- One mutant survives (`drain_index == k` stuck at 1 in one store entry's clear), reasoned equivalent
  from the region schedule in the bench record.
- The handed-off SPEF is the flow's extraction, which gives the vias no resistance, so its port slacks lie
  a few ps from sign-off's (median 3.0 ps at SS setup; integration notes, section Hand-off set).
- Sign-off's power and IR figures count each SRAM twice, its Liberty power on top of the specification's
  figure, and are pessimistic by 42.0 mW and 0.16 points of drop (integration notes, section Power and IR
  drop). The locked limits are kept.
- The macro's LEF has the bounding box as its SIZE, since the kit has no OVERLAP layer, and only its
  obstructions follow the L (integration notes, section Pins).

## Running it

The test command is `make ci`, which CI calls through `.ci/run`. It runs its 27 steps in three lanes side by
side and took 18 min 16 s on a fresh clone of 5f63302 with an empty HOME (33 min 37 s one step after
another at d544fec). `make signoff` rebuilds releases 1.0.1 to
1.2.1 and checks them against their sums, signs off the tile of 1.2 and the top of 1.2.1, and lays out,
signs off and checks both levels of speed grade 2.0 from a clean checkout. `make handoff` collects the files
of release 2.0 for SoC integration and `make handoff-1.2.1` those of 1.2.1, each only from runs under the
release bars. Both run outside CI. Single steps are make targets of their own, listed with what each of these commands runs in
the integration notes (section Building and checking).

## Tools the project needs

- `signoff`, the sign-off command, configured in `signoff/` for each level. Only its SIGNOFF PASS
  signs a level off.
- The synthesis, layout, simulation and equivalence tools described in `tools/README.rst`, which is
  the only place that names them.
- Verilator, OpenROAD, Yosys, KLayout, Python 3 and tclsh with tcllib, and the ASAP7 platform of the
  installed flow scripts (`$FLOW_HOME/platforms/asap7`).
