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

Both levels are signed off. The routed tile's whole sign-off run gave SIGNOFF PASS at d730a2e and the
routed top's at 04adb47, and `make signoff` repeated both from a clean checkout of 91b4961 with the same
figures (integration notes, section Sign-off figures). The project's own checks on the routed levels
pass, and nothing stands in `signoff/pending` or `tb/pending`.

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

## What is open

- Hold at the top was repaired from +2.2 ps to 10 ps at the route stage, with 1,634 more delay cells
  (6,635 in all) and 11.6 ps less setup slack.
- The top's 36,381 routed cells exceed the 28,000 ceiling that sign-off applies to its synthesized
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
- The macro's LEF has the bounding box as its SIZE, since the kit has no OVERLAP layer, and only its
  obstructions follow the L (integration notes, section Pins).

## Running it

The test command is `make ci`, which CI calls through `.ci/run`. `make signoff` rebuilds and signs off
every level from a clean checkout, and `make handoff` collects the files for SoC integration. Both run
outside CI. Single steps are make targets of their own, listed with what each of these commands runs in
the integration notes (section Building and checking).

## Tools the project needs

- `signoff`, the sign-off command, configured in `signoff/` for each level. Only its SIGNOFF PASS
  signs a level off.
- The synthesis, layout, simulation and equivalence tools described in `tools/README.rst`, which is
  the only place that names them.
- Verilator, OpenROAD, Yosys, KLayout, Python 3 and tclsh with tcllib, and the ASAP7 platform of the
  installed flow scripts (`$FLOW_HOME/platforms/asap7`).
