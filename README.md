# Mocoa-FIE

Mocoa-FIE is the depth-based frame interpolation engine of a headset display SoC. It reads two rendered
frames over a 256-bit AXI4 read port, moves every source pixel along its motion vector scaled to the
output phase, keeps the nearest splat per output pixel and source, blends the two sources and writes the
in-between frame over a 256-bit AXI4 write port, so that the headset shows 90 frames per second from 45
rendered ones. It is programmed over APB3 and started by the display controller with `frame_start`.

The block is one ASAP7 hard macro at 1.06 GHz (0.943 ns at SS, 0.63 V, 100 C), and in its speed grade at
1.20 GHz (0.833 ns), releases 2.0 and 2.1: a control top, `mocoa_fie`, an L of 534.384 x 255.15 um with its
northeast quarter left to the display compositor, holding 12 window SRAMs, 2 output SRAMs and sixteen
instances of one hardened tile, `fie_tile`. Each tile computes a 4 x 4 block of every 16 x 16 output region.

![routed top of release 2.1](runs/power-2.1-top-routed.png)

![routed tile of release 2.1](runs/power-2.1-tile-routed.png)

The specification, the interface, the design-review table, the release notes and the integration notes are
in `doc/`. Run records are in `runs/`, with the table of runs in `runs/runs.csv` and the recorded sign-off
figures in `runs/signoff.csv`.

## Release 2.1

Release 2.1 is commit 3090fdf. It is speed grade 2.0 with its logic brought back under the power of release
1.2.1: 63.3 mW at TT on the workload (sixteen tiles at 2.545 mW and the top's own cells at 22.56 mW) against
97.6 mW in 2.0 and 87.0 mW in 1.2.1, with the same function, cycle count and pins at 833 ps (582 Mpixel/s),
and REVISION reading 0x0002_0100 (specification, section Release 2.1: power recovery of speed grade 2.0).
Its RTL changes are two patches on those of 2.0. `eco/power.patch` adds 18 clock gates to the tile, which
hold the scaler's stages of records that cannot land in the tile and the blend's registers between drains.
`eco/fixes-2.1.patch` holds `axi_arvalid`, `axi_awvalid` and `axi_wvalid` low from the first edge that
samples `rst_n` low, as AXI4 requires of a manager in reset, and holds the tile's output-register check off
in scan shift. The tile is laid out by the flows of 2.0 with the settings of 2.1 (`flow/power.mk`), and its
netlist and layout are those of the first release of 2.1, commit 9413b7e. The top keeps the routed layout of
9413b7e, rebuilt from the same sources and constraints, and takes the reset mask by an ECO stage
(`eco/reset_valids.tcl`: four cells, two removed, only the changed nets routed); the finished top is timed
on `constraints/2.1`. From a clean checkout of 2724cf9, `make signoff SIGNOFF_FLAGS=--release` passed
20 of 20 steps in 115 min 7 s: it rebuilt releases 1.0.1 to 2.0 equal to their sums, gave SIGNOFF PASS under the
release bars to both levels of 2.1 (`fie_tile-2.1`, 28 checks; `mocoa_fie-2.1`, 30 checks)
with their goals, and every own check of 2.1 passed, the routed slice check among them (run records "Fixes of
release 2.1" and "Release 2.1 from a clean checkout"). Commit 3090fdf mends the hand-off's stand-alone
constraints, which did not hold the bound from `rst_n` to the three valids as `constraints/2.1` does; the
commits between point CI's early check of the top at its finished layout. None of them changes a layout or
a sign-off check. From a clean checkout of 3090fdf, `make signoff SIGNOFF_FLAGS=--release` passed 20 of 20
steps again in 99 min 58 s with the same layouts and figures, and `make handoff` built the set of 2.1 and read
it back 15 of 15 (run record "Hand-off of release 2.1"). The set of 9413b7e, which reads the same REVISION,
lacks both fixes and is replaced by this one. The release notes (`doc/release.rst`) list what changed and
what is open, and the integration notes what changes for the SoC.

Each figure below names the commit and the run record (by title) that gave it. Figures that rest on the
SRAMs' typical-only views are estimates, and every timing, power and IR figure of the top does.

| target | specification | measured | commit, run |
|---|---|---|---|
| logic power at TT on the workload, sign-off | at most 87.0 mW (goals: tile 3.5 mW, top's own cells 27.0 mW) | 63.3 mW: tile 2.545 mW, top's own cells 22.56 mW (2.0: 97.6 mW; 1.2.1: 87.0 mW) | 2724cf9, Release 2.1 from a clean checkout |
| logic power over 16 steady regions, own measure | at most 1.2.1's, 95.8 mW | 70.9 mW (2.0: 108.4 mW) | 2724cf9, Release 2.1 from a clean checkout |
| power of the whole macro at TT | none | 170.6 mW (2.0: 204.9 mW) | 2724cf9, Release 2.1 from a clean checkout |
| sustained rate | 582 Mpixel/s at 833 ps | 582.05 Mpixel/s at 528 cycles a region | 2724cf9, Release 2.1 from a clean checkout |
| AXI4 valids while `rst_n` is low (AMBA AXI and ACE Protocol Specification, A3.1.2) | low at every edge that samples `rst_n` low | low from A0 with each of AR, AW and W held and over 24 resets in running traffic (test `reset_valids`), on the RTL and both netlists; `rst_n` to the three ports 110.5 to 112.1 ps at SS against a 363 ps bound | 2724cf9, Fixes of release 2.1 |
| the design's assertions in scan shift | none fires on legal input | none in 200 cycles of shift at 10 ns (test `scan_shift`, and seeds to 3,000 cycles by hand), a frame after it bit-exact | 2724cf9, Fixes of release 2.1 |
| bench of 2.1 bit-exact against the model | every run | top 12 of 12 runs, tile 12 of 12, on the RTL and both netlists; errors runs and reset check | 2724cf9, Release 2.1 from a clean checkout |
| coverage; mutants, all and control | 90%; 85% and 70% | coverage passed at both levels; mutants: tile 30 of 30 and 20 of 20, top 29 of 30 and 19 of 20 (the survivors of 9413b7e, reasoned equivalent) | 2724cf9, Release 2.1 from a clean checkout |
| unit bench of the tile's gating | every run equal to 2.0; each fault case fails | 17 of 17 runs; 9 of 9 fault cases fail | 2724cf9, Release 2.1 from a clean checkout |
| sign-off, tile and top | SIGNOFF PASS under the release bars | SIGNOFF PASS under the release bars: `fie_tile-2.1` 28 checks, `mocoa_fie-2.1` 30 checks, goals met | 2724cf9, Release 2.1 from a clean checkout |
| tile setup at SS, hold at FF | 0 ps or better | +12.3 ps, +11.5 ps (2.0: +18.7, +11.2) | 2724cf9, Release 2.1 from a clean checkout |
| top setup at SS, hold at FF | 0 ps or better | func +2.2 ps, +10.6 ps (2.0: +7.1, +11.2) | 2724cf9, Release 2.1 from a clean checkout |
| flat timing, func and shift | 0 ps or better | func +1.1 ps, +9.8 ps; shift +105.4 ps, +9.8 ps | 2724cf9, Release 2.1 from a clean checkout |
| slices of the routed tile | every depth-store, broadcast-input and blend-output register in its slice | 1,760 of 1,760 | 2724cf9, Release 2.1 from a clean checkout |
| placed floorplan and scan targets, tile and top (CI) | every target | tile: utilization 63.7% against the 63% of its 58% target, listed up to 64.0%, the rest met; top: clk chains 3 flops apart against 2, listed up to 3, the rest met | 2724cf9, Fixes of release 2.1 |
| early sign-off of both levels (CI) | every early check passes | both levels: lock, placement, sdc, constrained, exceptions | 2724cf9, Fixes of release 2.1 |
| clock targets of 2.0, the listed misses at their 2.0 figures or better | specification, section Release 2.1 | tile skew 13.0 ps, insertion 153.8 ps; top skew off the ports 57.0 ps (met; 2.0 75.1), tiles within 35.5 ps, port registers -23.3 to +38.6 ps, mean 392.2 ps; SRAM lead 15.4 to 78.7 ps, listed (0 to 60; 2.0 -0.4 to 80.8) | 2724cf9, Release 2.1 from a clean checkout |
| hold cells, tile and top | counted on every run | tile 624 (2.0: 457); top 1,622 hold repair, 1,862 delay cells in all (2.0: 1,051 and 2,573) | 2724cf9, Release 2.1 from a clean checkout |
| SLVT share | at most 32% | tile 8.0%, top 11.6%, macro 8.5% | 2724cf9, Release 2.1 from a clean checkout |
| static IR drop, tile, top and summed | 0.5%, 2.5%, 3% per rail | tile 0.19% and 0.29%, top 2.29% and 1.86%, summed 2.48% and 2.15% | 2724cf9, Release 2.1 from a clean checkout |
| spare cells and reach | 1% to 2% of each level, flops a tenth, 42 um | tile 160, 19.7 um; top 570 (1.77%) in 38 clusters, 36.9 um | 2724cf9, Release 2.1 from a clean checkout |
| top's LEF pins against 2.0 | equal | 727 pins and 824 shapes equal | 2724cf9, Release 2.1 from a clean checkout |
| hand-off set of 2.1 | read back clean, only from release runs | 23 files, manifest ready with both runs as release runs; read-back 15 of 15, every port's setup and hold slack equal to the project's within 0.001 ps in both modes at every corner; fault case 13 of 15 failed with every expected message | 3090fdf, Hand-off of release 2.1 |

### What is open in 2.1

- The lead of the top's SRAM clock pins on the registers' mean reads 15.4 to 78.7 ps against 0 to 60 ps, a
  miss of 2.0 that stays listed within its 2.0 figures (-0.4 to 80.8 ps) in `scripts/clock_targets-2.1.tcl`.
- The top's own cells take 3.6 mW less than in 2.0, nearly all of it in fewer repeaters on the broadcast's
  branch records (6,608 against 9,088); no fix of 2.1 aimed at them, and the cause is not traced. The top's
  goal does not count on it.
- The top's holds of the broadcast (branch records, S1 records, output SRAM input registers) saved 5.2 mW more
  in a layout trial but moved the top's tree and missed setup; they are not in 2.1.
- The tile's hold cells on scan hops rose from 140 to 251; the chains stay stitched by location, since the
  tile's hold cells take 0.056 mW (2.0: 0.049 mW).
- Mutants left alive are equivalent by reasoning, not by proof (the prover cannot model the design): in the
  bench run of the design of 2.1, two control mutants of the tile's landing logic, the sign bit of the
  column distance (redundant beside its range test) and the scaler's first-stage `valid_q` (redundant beside
  `land_q`); in the top's sign-off run, the reset value of a branch's `present` bit (no tile reads it while
  `valid` is 0) and the store's drain index, reasoned equivalent since release 1.0.
- The top's flow ends 1 to 3 ps from setup on its port and scan-hop paths, and its tree moves by 20 to 40 ps
  with small netlist changes; every change of 2.1 was judged on a whole routed run. Five new layouts of the
  top with the reset mask each missed a timing, clock or spare target, so the top keeps the layout of
  9413b7e, whose stages up to detailed route run on `constraints/2.0`, and the mask comes from the ECO stage.
  A later change that needs a new layout of the top meets the same spread (run record "Fixes of release
  2.1").
- Two targets of the placed checks are listed in the settings of 2.1, each check failing beyond its figure:
  the placed tile fills 63.7% of its core against the 63% that its 58% target allows (listed up to 64.0%; the
  outline of 1.0 stays, and the tile routes clean), and the top's clk chains hold 1,145 x 4 and 1,142 flops,
  3 apart against 2 (listed up to 3; the longest is that of an even split).
- The set of 9413b7e reads the same REVISION as this one (0x0002_0100), so software cannot tell the two
  apart; the earlier set lacks both fixes, and this one replaces it.
- The bench's closing line counts its own checks but not the design's assertions: a run in which only an
  assertion fires ends with BENCH PASS, and fails by the simulator's exit status (Poppy exits 1, and
  sign-off's Verilator runs stop at it).
- The placed check of the tile of 2.0 (`make check-fie_tile-2.0`) fails its scan target on 147 scan enables
  behind CKINVDC inverters, which the check does not trace; 2.0 is not released again, and the check and the
  tile of 2.0 are left as they are.
- The open items of earlier releases below stand.

## Earlier releases

Each stays buildable, and `make signoff` rebuilds the layouts of 1.0.1 to 2.0 equal to their committed sums.
The release notes keep each release's figures with its commit and run, and the README's table of targets as
it stood at 2.0.

- Release 2.0, commit 9b4d90f: speed grade 2.0 of release 1.2.1 at 833 ps, REVISION 0x0002_0000
  (`make signoff-2.0`, `make handoff-2.0`).
- Release 1.2.1, commit 1512d01: STATUS.RD_ERR and WR_ERR held until cleared, a metal-only ECO of the top of
  1.2, REVISION 0x0001_0201 (`make signoff-1.2.1`, `make handoff-1.2.1`).
- Release 1.2, commit 23220d0: spare cells at both levels and the REVISION register (`make signoff-1.2`).
- Release 1.1, commit f216e7b: the HOLES register (`make signoff-1.1`).
- Release 1.0.1, commit c14a67b: the first release with its faults closed (`make signoff-1.0.1`).

RTL freeze: the released RTL is frozen as it stands at 4402c34. Every RTL change since is carried by a patch
(`eco/holes.patch`, `eco/revision.patch`, `eco/sticky.patch`, `eco/grade.patch`, `eco/power.patch`,
`eco/fixes-2.1.patch`), so the released files are untouched. Nothing stands in `signoff/pending`.


## Open items of earlier releases that stand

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
- Up to 2.0 the RTL bench never raises `scan_en`, so scan shift is covered only by the netlist flush of both
  levels, which runs without cell delays, and by sign-off's timing of the shift mode; 2.1's bench shifts
  in `scan_shift`.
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

The test command is `make ci`, which CI calls through `.ci/run`. It runs its 36 steps in four lanes side by
side (the released flows and benches, the patched tops of 1.1 and 1.2, those of 1.2.1 and 2.0, and the
benches, unit benches, flows, placed checks and early sign-off of 2.1) and passed 36 of 36 in 26 min 3 s on a
fresh clone of 3090fdf with an empty HOME (run record "Hand-off of release 2.1"). `make signoff` rebuilds the layouts of releases 1.0.1 to 2.0 and
checks them against their sums, then signs off both levels of 2.1 and runs every own check of 2.1, the logic's
power over the steady window among them; `make signoff-2.0` and `make signoff-1.2.1` sign off the older
releases again. `make handoff` collects the files of release 2.1 for SoC integration, and `make handoff-2.0`
and `make handoff-1.2.1` those of the older ones, each only from runs under the release bars. These run
outside CI. Single steps are make targets of their own, listed with what each of these commands runs in the
integration notes (section Building and checking).

## Tools the project needs

- `signoff`, the sign-off command, configured in `signoff/` for each level. Only its SIGNOFF PASS
  signs a level off.
- The synthesis, layout, simulation and equivalence tools described in `tools/README.rst`, which is
  the only place that names them.
- Verilator, OpenROAD, Yosys, KLayout, Python 3 and tclsh with tcllib, and the ASAP7 platform of the
  installed flow scripts (`$FLOW_HOME/platforms/asap7`).
