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

## Targets and measured results

Each figure names the commit and the run record (by title) that gave it. Figures that rest on the
SRAMs' typical-only views are estimates.

| target | specification | measured | commit, run |
|---|---|---|---|
| sustained rate without memory stalls | a region every 528 cycles | 528 cycles, band changes included; 514 Mpixel/s | 471f3f0, Top-level testbench and mutants on the RTL |
| output bit-exact against the reference model | every bench run | 11 of 11 runs pass | 471f3f0, same record |
| mutants caught, all and control | 85%, 70% | top 27/30 and 18/20; tile 29/30 and 20/20 | 559c870, same record |
| line and branch coverage | 90% | 100% and 100% (726 lines, 338 branches) | 3b15090, coverage run of the top |
| cells per tile | about 22,000 (at most 44,000) | 9,880 synthesized, 11,249 routed | 84ce44c, First synthesis of the tile and the top; d7d7adc, First whole sign-off of the routed tile |
| cells of the top's own logic | about 14,000 (at most 28,000) | 14,880 synthesized, 36,433 routed with scan, tree and 3,996 hold cells | 84ce44c; a21e034, Top clock trees and routing |
| tile count | 12 to 16 | 16 (about 173,000 cells synthesized in all) | specification, Tile count |
| tile setup at SS, hold at FF | 0 ps or better | +25.6 ps, +11.0 ps (sign-off, extracted) | d7d7adc, First whole sign-off of the routed tile |
| top setup at SS, hold at FF | 0 ps or better | +66.4 ps, +2.2 ps (sign-off, extracted) | 0ec0e92, top's whole sign-off record |
| clock slew at TT | at most 60 ps | tile 28.7 ps, top 37.4 ps | d7d7adc; a21e034 |
| tile utilization and aspect | 58%, 1:1 to 1.4:1 | 58.1% synthesized, 63.5% routed; 1.33 | d7d7adc, First whole sign-off of the routed tile |
| channels between tiles | at most 12 um | 11.88 um | a7cc7f3, Top outline from the hardened tile |
| SLVT share | at most 32% of cells | tile 3.9% placed, top 0% synthesized | 7114225, Tile scan chains and views with scan arcs |
| static IR drop, tile share | 0.5% per rail | VDD 0.46%, VSS 0.43% | d7d7adc, First whole sign-off of the routed tile |
| static IR drop, top share | 2.5% per rail | VDD 2.18% (3.23% before the M8/M9 pitch was halved) | 0ec0e92, top's whole sign-off record |
| DRC, LVS | no class of error beyond a stock block's | tile: 0 outside the stock classes, LVS clean | d7d7adc, same record |
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS | d730a2e, First whole sign-off of the routed tile |
| sign-off, top | SIGNOFF PASS | third whole run: every check passes on the layout; its verdict was FAIL only on seven stale pending rows of the first run, now removed; a run without them has not been made | 0ec0e92, top's whole sign-off record |

## What is closed and what is open

Closed: the specification, interface and review table; the reference model; the full RTL of both
levels (sixteen tiles, twelve window SRAMs, two output SRAMs, full widths); the self-checking testbench
with eleven runs, all bit-exact; mutants and coverage above their bars; constraints by mode for both
levels; synthesis, floorplan, scan chains, power grid, placement, clock trees and routing of both
levels; the floorplan and scan checks of both levels, the four-state reset check and the scan flush of
both netlists, each seen to fail on its fault case; equivalence of the placed and routed tile with its
RTL.

Open: a clean whole sign-off run of the top without the stale pending rows; hold margin at the top (+2.2 ps); flat
timing across the hierarchy; the summed IR drop of tile and top; RTL freeze and coverage in CI;
`make signoff` from a clean checkout. The design is not signed off.

## Running it

The test command is `make ci`, which `.ci/run` calls after installing its packages. It runs, for both
levels, `signoff run --only lock,design,bench,mutants`; the tile's flow through global placement with
its equivalence check against the RTL and its floorplan and scan check; the top's placement and
floorplan check; `signoff run --early` on each placed level; the four-state reset check; and the scan
flush of both placed netlists. It takes about 6 minutes. The later stages are make targets of their
own: `route-fie_tile`, `gds-fie_tile`, `views-fie_tile`, `signoff-fie_tile`, `cts-mocoa_fie`,
`route-mocoa_fie`, `gds-mocoa_fie`. The four-state simulation of every bench run is
`make -f tools/sim.mk sim`. Builds go to `build/`, which is not committed.

## Tools the project needs

- `signoff`, the sign-off command, configured in `signoff/` for each level. Only its SIGNOFF PASS
  signs a level off.
- The synthesis, layout, simulation and equivalence tools described in `tools/README.rst`, which is
  the only place that names them.
- Verilator, OpenROAD, Yosys, KLayout and Python 3, and the ASAP7 platform of the installed flow
  scripts (`$FLOW_HOME/platforms/asap7`).
