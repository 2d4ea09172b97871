# Mocoa-FIE

Mocoa-FIE is the depth-based frame interpolation engine of a headset display SoC. It reads two rendered
frames over a 256-bit AXI4 read port, moves every source pixel along its motion vector scaled to the
output phase, keeps the nearest splat per output pixel and source, blends the two sources and writes the
in-between frame over a 256-bit AXI4 write port, so that the headset shows 90 frames per second from 45
rendered ones. It is programmed over APB3 and started by the display controller with `frame_start`.

The block is one ASAP7 hard macro at 1.06 GHz (0.943 ns at SS, 0.63 V, 100 C): a control top,
`mocoa_fie`, an L of 534.384 x 255.15 um with its northeast quarter left to the display compositor,
holding 12 window SRAMs, 2 output SRAMs and sixteen instances of one hardened tile, `fie_tile`. Each tile
computes a 4 x 4 block of every 16 x 16 output region.

![routed top](runs/mocoa_fie-routed.png)

The specification, the interface, the design-review table and the integration notes are in `doc/`.
Run records are in `runs/`, with the table of runs in `runs/runs.csv` and the recorded sign-off figures
in `runs/signoff.csv`.

## Status

Both levels are signed off. The routed tile's whole sign-off run gave SIGNOFF PASS at d730a2e, and the
routed top's at 04adb47, with the tile's pass behind it. `make signoff` repeated both from a clean
checkout of 91b4961, with the same figures. The project's own checks pass on the routed
levels: flat timing of the whole hierarchy, the scan flush of both levels, the clock tree, summed IR
drop and SLVT targets, the tile's slice and floorplan check and its equivalence with the RTL, and the
four-state reset check. Nothing stands in `signoff/pending` or `tb/pending`.

RTL freeze: the RTL is frozen as it stands at 4402c34, its last change (the tile store's entries as
registers of their own, which the sign-off RTL check called for). The freeze holds from cb7beca, from
which CI runs coverage with the bench of each level. Since then an RTL change needs a reason from a
report, a review or a failing test, and none has been made.

## Targets and measured results

Each figure names the commit and the run record (by title) that gave it. Figures that rest on the
SRAMs' typical-only views are estimates, and every timing, power and IR figure of the top does.

| target | specification | measured | commit, run |
|---|---|---|---|
| sustained rate without memory stalls | a region every 528 cycles | 528 cycles, band changes included; 514 Mpixel/s | 471f3f0, Top-level testbench and mutants on the RTL |
| output bit-exact against the reference model | every bench run | 11 of 11 runs pass | 471f3f0, same record |
| mutants caught, all and control | 85%, 70% | top 30/30 and 19/20; tile 30/30 and 20/20 | 91b4961, same record (CI draw) |
| line and branch coverage | 90% | 100% and 100% at both levels | 91b4961, same record (CI run) |
| cells per tile | about 22,000 (at most 44,000) | 9,880 synthesized, 11,249 routed | 84ce44c, First synthesis of the tile and the top; d730a2e, First whole sign-off of the routed tile |
| cells of the top's own logic | about 14,000 (at most 28,000) | 14,878 synthesized, 36,381 routed with scan, trees and 6,635 hold cells | 04adb47, Top whole sign-off |
| tile count | 12 to 16 | 16, about 216,000 routed cells in all | specification, Tile count; Clock tree, summed IR drop and SLVT targets of the routed levels |
| tile setup at SS, hold at FF | 0 ps or better | +25.6 ps, +11.0 ps | d730a2e, First whole sign-off of the routed tile |
| top setup at SS, hold at FF | 0 ps or better | +54.8 ps, +11.0 ps | 04adb47, Top whole sign-off |
| flat timing, setup at SS, hold at FF | 0 ps or better | +13.6 ps, +11.6 ps, both inside the tiles | e205a9e, Flat timing of the routed hierarchy |
| clock slew at TT | at most 60 ps | tile 28.7 ps, top 38.2 ps | d730a2e; 04adb47 |
| clock skew and insertion | specification, section Clock trees | tile skew 11.3 ps, insertion 149.3 ps; top clk skew 118.0 ps, insertion 443.4 ps; tiles 5.6 ps from the top's mean | e205a9e, Clock tree, summed IR drop and SLVT targets of the routed levels |
| tile utilization and aspect | 58%, 1:1 to 1.4:1 | 58.1% synthesized, 63.5% routed; 1.33 | d730a2e, First whole sign-off of the routed tile |
| channels between tiles | at most 12 um | 11.88 um | a7cc7f3, Top outline from the hardened tile |
| SLVT share | at most 32% of cells | tile 4.5%, top 8.7%, macro 5.2% (routed) | e205a9e, Clock tree, summed IR drop and SLVT targets of the routed levels |
| static IR drop, tile | 0.5% per rail | VDD 0.46%, VSS 0.43% | d730a2e, First whole sign-off of the routed tile |
| static IR drop, top | 2.5% per rail | VDD 2.18%, VSS 2.11% | 04adb47, Top whole sign-off |
| static IR drop, tile and top summed | 3% per rail | VDD 2.64%, VSS 2.54% | 04adb47, Clock tree, summed IR drop and SLVT targets of the routed levels |
| DRC, LVS | no class of error beyond a stock block's | 0 outside the stock classes at both levels, LVS clean | d730a2e; 04adb47 |
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS | d730a2e, First whole sign-off of the routed tile |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS | 04adb47, Top whole sign-off |

## Sign-off figures by level

From each level's whole sign-off run, on extracted parasitics with 5% OCV, setup at SS and hold at FF.
TNS is 0 wherever WNS is positive.

| figure | fie_tile (d730a2e) | mocoa_fie (04adb47) |
|---|---|---|
| func: setup WNS at SS, hold WNS at FF | +25.6 ps, +11.0 ps | +54.8 ps, +11.0 ps |
| shift: setup WNS at SS, hold WNS at FF | +4,833 ps, +11.0 ps | +103.3 ps, +11.0 ps |
| setup and hold TNS, both modes | 0, 0 | 0, 0 |
| DRC outside the stock classes, stock-class markers | 0, 15,967 | 0, 180,054 (on 281 of 1,404 windows) |
| global route overflow, router markers | 0, 0 | 0, 0 |
| die, cell area | 65.016 x 48.870 um, 1,924 um2 | L of 534.384 x 255.15 um (136,348 um2), 5,389 um2 of the top's own cells |
| utilization | 63.5% | 49.9% of the top's free rows |
| power, workload at TT | 3.95 mW | 188.2 mW, each tile at its own run's 3.95 mW |
| static IR drop, VDD and VSS | 0.46%, 0.43% | 2.18%, 2.11% |
| whole run | 15 min, 8 GB | 36 min |

## What is open

- Hold at the top had only +2.2 ps at FF until the route stage repaired it to 10 ps on the extracted
  wires, which took 1,634 more delay cells (6,635 in all) and 11.6 ps of setup.
- The top's routed cell count (36,381) is over the 28,000 ceiling of its own logic, which sign-off's size
  check applies to the synthesized netlist (14,878). The rest is scan, clock trees, port and repair
  buffers, and hold delay cells.
- The SRAMs are the kit's fakeram abstracts: typical-only timing views derated by 10%, and no layout,
  so they are black boxes to DRC and LVS and empty cells in the GDS. Every top figure that they touch is
  an estimate.
- The DRC deck ran on 281 of the top's 1,404 windows, as sign-off draws them. The kit has no antenna
  rules and no LVS deck, so LVS traced metal and vias to the cells' pins.
- The bump plan for the top's IR analysis (bumps 43.2 um apart, three feed points on the M9 strap under
  each pad) is the project's own assumption, and the SRAM powers are the requirement's figures.
- The RTL bench never raises `scan_en`. Scan shift is covered by the flush of both levels' netlists,
  which runs without cell delays, and by sign-off's timing of the shift mode.
- Mutant survivor: `drain_index == k` stuck at 1 in one store entry's clear, reasoned equivalent from the
  region schedule in the bench record.
- The macro's LEF has the bounding box as its SIZE, since the kit has no OVERLAP layer; the
  obstructions follow the L (integration notes, Hand-off views).

## Running it

The test command is `make ci`, which `.ci/run` calls after installing its packages. It runs, for both
levels, `signoff run --only lock,design,bench,coverage,mutants`; the tile's flow through global
placement with its equivalence check against the RTL and its floorplan and scan check; the top's
placement and floorplan check; `signoff run --early` on each placed level; the four-state reset check;
and the scan flush of both placed netlists. On a fresh clone with an empty HOME it took 9 min 28 s at
91b4961 and 10 min 34 s at fbdb6f4.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the whole sign-off of the tile
and then of the top (each target passes only on SIGNOFF PASS), and then the project's own checks on the
routed levels: the routed tile's equivalence, slice and floorplan check, the scan flush of both routed
levels, flat timing, the clock tree, summed IR drop and SLVT targets, and the four-state reset check.
Every step runs, and the last line counts the failures. It is not part of CI. On a fresh clone of
91b4961 it passed all 11 steps in 52 min, with SIGNOFF PASS at both levels and every figure equal to the
recorded ones (run record "Sign-off of every level from a clean checkout").

Single steps are make targets of their own: `synth-fie_tile`, `place-fie_tile`, `route-fie_tile`,
`gds-fie_tile`, `views-fie_tile`, `signoff-fie_tile`, `place-mocoa_fie`, `cts-mocoa_fie`,
`route-mocoa_fie`, `gds-mocoa_fie`, `views-mocoa_fie`, `signoff-mocoa_fie`, `flat-timing-mocoa_fie`,
`check-clock`, `check-ir-sum`, `check-slvt`. The hand-off views (GDS, LEF, Liberty at three corners,
netlists, SPEF and SDC) and the targets that build them are listed in the integration notes. The
four-state simulation of every bench run is `make -f tools/sim.mk sim`. Builds go to `build/`, which is
not committed.

## Tools the project needs

- `signoff`, the sign-off command, configured in `signoff/` for each level. Only its SIGNOFF PASS
  signs a level off.
- The synthesis, layout, simulation and equivalence tools described in `tools/README.rst`, which is
  the only place that names them.
- Verilator, OpenROAD, Yosys, KLayout, Python 3 and tclsh with tcllib, and the ASAP7 platform of the
  installed flow scripts (`$FLOW_HOME/platforms/asap7`).
