# Release 2.1: the top of release 2.0 at a lower power
include = "signoff/mocoa_fie.limits.toml"
design = "build/2.1/design.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fie_tile"
lef = "build/2.1/fie_tile/views/fie_tile.lef"
lib = { slow = "build/2.1/fie_tile/views/fie_tile_slow.lib", typical = "build/2.1/fie_tile/views/fie_tile_typical.lib", fast = "build/2.1/fie_tile/views/fie_tile_fast.lib" }
gds = "build/2.1/fie_tile/views/fie_tile.gds"
report = "build/signoff/fie_tile-2.1/report.json"

[files]
synth = "build/2.1/synth/top/mocoa_fie_ties.v"
def = "build/2.1/mocoa_fie/final.def"
gds = "build/2.1/mocoa_fie/mocoa_fie.gds"

# Speed grade: clk at 0.833 ns at SS
[[goal]]
figure = "period_ns"
max = 0.833

# Sustained rate of 256-pixel regions at that period, in Mpixel/s
[[goal]]
figure = "grade_mpixel_per_s"
value = "256000 / (bench_region_cycles * period_ns)"
min = 582

# Power of the top's own logic at TT, in mW: the whole workload run less the tiles and SRAMs. With the
# tile's goal of 3.5 mW, the logic may take 16 x 3.5 + 27.0 = 83.0 mW, against 87.0 mW in release 1.2.1.
[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 27.0

[[mode]]
name = "func"
sdc = ["constraints/2.1/mocoa_fie.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/2.1/mocoa_fie.shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asynchronous pins, each sampled by a two-stage synchronizer; presetn is also synchronized into clk to hold off a commit in flight"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.req_q", "u_cfg_cdc.ack_q", "u_cfg_cdc.cfg_valid_q", "u_seq.busy_q", "u_rd_mgr.rd_error_q", "u_wr_mgr.wr_error_q"]
reason = "the commit request, its acknowledge and the status levels cross between clk and pclk through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_holes.req_q", "u_holes.ack_q"]
reason = "the hole count's request and its acknowledge cross between clk and pclk through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_holes.last_q"]
reason = "the last frame's hole count is held in clk while the request is high and taken in pclk only after the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.commit_q"]
reason = "the committed configuration is held in pclk while the request is high and taken in clk only after the synchronized request arrives"

[[inserted]]
hold = { scan_en = 0, "fie_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the chains are stitched after placement; the tile chains are retimed by flops between tiles, so a tile's scan_in, which its flops read only while scan_en is 1, is held too"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches on the top's scan chains, added by the layout where a hop leaves one clock leaf for another; each holds its bit until the falling edge"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]"]
reason = "every burst is 64 bytes and aligned, since every base and stride is a multiple of 64 bytes, so the six low address bits are always 0"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "every read burst has two beats, which the read manager counts; rlast is only held against that count by an assertion in the RTL"

# Activity of the sustained workload. The tiles count with their own run's power and the SRAMs with the
# locked macro_mw. Each rail is fed at bumps 43.2 um apart, VSS half a pitch off VDD, three points along
# the M9 strap under each 16 um pad. These are the bumps of the routed top of 1.2.1, as
# flow/mocoa_fie/bumps.py wrote them from its DEF.
[power]
workload = "+test=workload +cases=build/2.1/tree/tests/cases/"
sources.VDD = [["M9", 6.600, 4.800], ["M9", 6.600, 10.800], ["M9", 6.600, 16.800], ["M9", 6.600, 48.000], ["M9", 6.600, 54.000], ["M9", 6.600, 60.000], ["M9", 6.600, 91.200], ["M9", 6.600, 97.200], ["M9", 6.600, 103.200], ["M9", 6.600, 134.400], ["M9", 6.600, 140.400], ["M9", 6.600, 146.400], ["M9", 6.600, 177.600], ["M9", 6.600, 183.600], ["M9", 6.600, 189.600], ["M9", 6.600, 220.800], ["M9", 6.600, 226.800], ["M9", 6.600, 232.800], ["M9", 49.800, 4.800], ["M9", 49.800, 10.800], ["M9", 49.800, 16.800], ["M9", 49.800, 48.000], ["M9", 49.800, 54.000], ["M9", 49.800, 60.000], ["M9", 49.800, 91.200], ["M9", 49.800, 97.200], ["M9", 49.800, 103.200], ["M9", 49.800, 134.400], ["M9", 49.800, 140.400], ["M9", 49.800, 146.400], ["M9", 49.800, 177.600], ["M9", 49.800, 183.600], ["M9", 49.800, 189.600], ["M9", 49.800, 220.800], ["M9", 49.800, 226.800], ["M9", 49.800, 232.800], ["M9", 93.000, 4.800], ["M9", 93.000, 10.800], ["M9", 93.000, 16.800], ["M9", 93.000, 48.000], ["M9", 93.000, 54.000], ["M9", 93.000, 60.000], ["M9", 93.000, 91.200], ["M9", 93.000, 97.200], ["M9", 93.000, 103.200], ["M9", 93.000, 134.400], ["M9", 93.000, 140.400], ["M9", 93.000, 146.400], ["M9", 93.000, 177.600], ["M9", 93.000, 183.600], ["M9", 93.000, 189.600], ["M9", 93.000, 220.800], ["M9", 93.000, 226.800], ["M9", 93.000, 232.800], ["M9", 136.200, 4.800], ["M9", 136.200, 10.800], ["M9", 136.200, 16.800], ["M9", 136.200, 48.000], ["M9", 136.200, 54.000], ["M9", 136.200, 60.000], ["M9", 136.200, 91.200], ["M9", 136.200, 97.200], ["M9", 136.200, 103.200], ["M9", 136.200, 134.400], ["M9", 136.200, 140.400], ["M9", 136.200, 146.400], ["M9", 136.200, 177.600], ["M9", 136.200, 183.600], ["M9", 136.200, 189.600], ["M9", 136.200, 220.800], ["M9", 136.200, 226.800], ["M9", 136.200, 232.800], ["M9", 179.400, 4.800], ["M9", 179.400, 10.800], ["M9", 179.400, 16.800], ["M9", 179.400, 48.000], ["M9", 179.400, 54.000], ["M9", 179.400, 60.000], ["M9", 179.400, 91.200], ["M9", 179.400, 97.200], ["M9", 179.400, 103.200], ["M9", 179.400, 134.400], ["M9", 179.400, 140.400], ["M9", 179.400, 146.400], ["M9", 179.400, 177.600], ["M9", 179.400, 183.600], ["M9", 179.400, 189.600], ["M9", 179.400, 220.800], ["M9", 179.400, 226.800], ["M9", 179.400, 232.800], ["M9", 222.600, 4.800], ["M9", 222.600, 10.800], ["M9", 222.600, 16.800], ["M9", 222.600, 48.000], ["M9", 222.600, 54.000], ["M9", 222.600, 60.000], ["M9", 222.600, 91.200], ["M9", 222.600, 97.200], ["M9", 222.600, 103.200], ["M9", 222.600, 134.400], ["M9", 222.600, 140.400], ["M9", 222.600, 146.400], ["M9", 222.600, 177.600], ["M9", 222.600, 183.600], ["M9", 222.600, 189.600], ["M9", 222.600, 220.800], ["M9", 222.600, 226.800], ["M9", 222.600, 232.800], ["M9", 265.800, 4.800], ["M9", 265.800, 10.800], ["M9", 265.800, 16.800], ["M9", 265.800, 48.000], ["M9", 265.800, 54.000], ["M9", 265.800, 60.000], ["M9", 265.800, 91.200], ["M9", 265.800, 97.200], ["M9", 265.800, 103.200], ["M9", 309.000, 4.800], ["M9", 309.000, 10.800], ["M9", 309.000, 16.800], ["M9", 309.000, 48.000], ["M9", 309.000, 54.000], ["M9", 309.000, 60.000], ["M9", 309.000, 91.200], ["M9", 309.000, 97.200], ["M9", 309.000, 103.200], ["M9", 352.200, 4.800], ["M9", 352.200, 10.800], ["M9", 352.200, 16.800], ["M9", 352.200, 48.000], ["M9", 352.200, 54.000], ["M9", 352.200, 60.000], ["M9", 352.200, 91.200], ["M9", 352.200, 97.200], ["M9", 352.200, 103.200], ["M9", 395.400, 4.800], ["M9", 395.400, 10.800], ["M9", 395.400, 16.800], ["M9", 395.400, 48.000], ["M9", 395.400, 54.000], ["M9", 395.400, 60.000], ["M9", 395.400, 91.200], ["M9", 395.400, 97.200], ["M9", 395.400, 103.200], ["M9", 438.600, 4.800], ["M9", 438.600, 10.800], ["M9", 438.600, 16.800], ["M9", 438.600, 48.000], ["M9", 438.600, 54.000], ["M9", 438.600, 60.000], ["M9", 438.600, 91.200], ["M9", 438.600, 97.200], ["M9", 438.600, 103.200], ["M9", 481.800, 4.800], ["M9", 481.800, 10.800], ["M9", 481.800, 16.800], ["M9", 481.800, 48.000], ["M9", 481.800, 54.000], ["M9", 481.800, 60.000], ["M9", 481.800, 91.200], ["M9", 481.800, 97.200], ["M9", 481.800, 103.200], ["M9", 525.000, 4.800], ["M9", 525.000, 10.800], ["M9", 525.000, 16.800], ["M9", 525.000, 48.000], ["M9", 525.000, 54.000], ["M9", 525.000, 60.000], ["M9", 525.000, 91.200], ["M9", 525.000, 97.200], ["M9", 525.000, 103.200]]
sources.VSS = [["M9", 36.400, 26.400], ["M9", 36.400, 32.400], ["M9", 36.400, 38.400], ["M9", 36.400, 69.600], ["M9", 36.400, 75.600], ["M9", 36.400, 81.600], ["M9", 36.400, 112.800], ["M9", 36.400, 118.800], ["M9", 36.400, 124.800], ["M9", 36.400, 156.000], ["M9", 36.400, 162.000], ["M9", 36.400, 168.000], ["M9", 36.400, 199.200], ["M9", 36.400, 205.200], ["M9", 36.400, 211.200], ["M9", 36.400, 242.400], ["M9", 36.400, 248.400], ["M9", 36.400, 254.400], ["M9", 79.600, 26.400], ["M9", 79.600, 32.400], ["M9", 79.600, 38.400], ["M9", 79.600, 69.600], ["M9", 79.600, 75.600], ["M9", 79.600, 81.600], ["M9", 79.600, 112.800], ["M9", 79.600, 118.800], ["M9", 79.600, 124.800], ["M9", 79.600, 156.000], ["M9", 79.600, 162.000], ["M9", 79.600, 168.000], ["M9", 79.600, 199.200], ["M9", 79.600, 205.200], ["M9", 79.600, 211.200], ["M9", 79.600, 242.400], ["M9", 79.600, 248.400], ["M9", 79.600, 254.400], ["M9", 122.800, 26.400], ["M9", 122.800, 32.400], ["M9", 122.800, 38.400], ["M9", 122.800, 69.600], ["M9", 122.800, 75.600], ["M9", 122.800, 81.600], ["M9", 122.800, 112.800], ["M9", 122.800, 118.800], ["M9", 122.800, 124.800], ["M9", 122.800, 156.000], ["M9", 122.800, 162.000], ["M9", 122.800, 168.000], ["M9", 122.800, 199.200], ["M9", 122.800, 205.200], ["M9", 122.800, 211.200], ["M9", 122.800, 242.400], ["M9", 122.800, 248.400], ["M9", 122.800, 254.400], ["M9", 166.000, 26.400], ["M9", 166.000, 32.400], ["M9", 166.000, 38.400], ["M9", 166.000, 69.600], ["M9", 166.000, 75.600], ["M9", 166.000, 81.600], ["M9", 166.000, 112.800], ["M9", 166.000, 118.800], ["M9", 166.000, 124.800], ["M9", 166.000, 156.000], ["M9", 166.000, 162.000], ["M9", 166.000, 168.000], ["M9", 166.000, 199.200], ["M9", 166.000, 205.200], ["M9", 166.000, 211.200], ["M9", 166.000, 242.400], ["M9", 166.000, 248.400], ["M9", 166.000, 254.400], ["M9", 209.200, 26.400], ["M9", 209.200, 32.400], ["M9", 209.200, 38.400], ["M9", 209.200, 69.600], ["M9", 209.200, 75.600], ["M9", 209.200, 81.600], ["M9", 209.200, 112.800], ["M9", 209.200, 118.800], ["M9", 209.200, 124.800], ["M9", 209.200, 156.000], ["M9", 209.200, 162.000], ["M9", 209.200, 168.000], ["M9", 209.200, 199.200], ["M9", 209.200, 205.200], ["M9", 209.200, 211.200], ["M9", 209.200, 242.400], ["M9", 209.200, 248.400], ["M9", 209.200, 254.400], ["M9", 252.400, 26.400], ["M9", 252.400, 32.400], ["M9", 252.400, 38.400], ["M9", 252.400, 69.600], ["M9", 252.400, 75.600], ["M9", 252.400, 81.600], ["M9", 252.400, 112.800], ["M9", 252.400, 118.800], ["M9", 252.400, 124.800], ["M9", 252.400, 156.000], ["M9", 252.400, 162.000], ["M9", 252.400, 168.000], ["M9", 252.400, 199.200], ["M9", 252.400, 205.200], ["M9", 252.400, 211.200], ["M9", 252.400, 242.400], ["M9", 252.400, 248.400], ["M9", 252.400, 254.400], ["M9", 295.600, 26.400], ["M9", 295.600, 32.400], ["M9", 295.600, 38.400], ["M9", 295.600, 69.600], ["M9", 295.600, 75.600], ["M9", 295.600, 81.600], ["M9", 295.600, 112.800], ["M9", 295.600, 118.800], ["M9", 295.600, 124.800], ["M9", 338.800, 26.400], ["M9", 338.800, 32.400], ["M9", 338.800, 38.400], ["M9", 338.800, 69.600], ["M9", 338.800, 75.600], ["M9", 338.800, 81.600], ["M9", 338.800, 112.800], ["M9", 338.800, 118.800], ["M9", 338.800, 124.800], ["M9", 382.000, 26.400], ["M9", 382.000, 32.400], ["M9", 382.000, 38.400], ["M9", 382.000, 69.600], ["M9", 382.000, 75.600], ["M9", 382.000, 81.600], ["M9", 382.000, 112.800], ["M9", 382.000, 118.800], ["M9", 382.000, 124.800], ["M9", 425.200, 26.400], ["M9", 425.200, 32.400], ["M9", 425.200, 38.400], ["M9", 425.200, 69.600], ["M9", 425.200, 75.600], ["M9", 425.200, 81.600], ["M9", 425.200, 112.800], ["M9", 425.200, 118.800], ["M9", 425.200, 124.800], ["M9", 468.400, 26.400], ["M9", 468.400, 32.400], ["M9", 468.400, 38.400], ["M9", 468.400, 69.600], ["M9", 468.400, 75.600], ["M9", 468.400, 81.600], ["M9", 468.400, 112.800], ["M9", 468.400, 118.800], ["M9", 468.400, 124.800], ["M9", 511.600, 26.400], ["M9", 511.600, 32.400], ["M9", 511.600, 38.400], ["M9", 511.600, 69.600], ["M9", 511.600, 75.600], ["M9", 511.600, 81.600], ["M9", 511.600, 112.800], ["M9", 511.600, 118.800], ["M9", 511.600, 124.800]]
