# Release 2.1: the tile of release 2.0 at a lower power
include = "signoff/fie_tile.limits.toml"
design = "build/2.1/fie_tile.json"

# The tile is tested where it stands, in the top's bench, which needs the top's SRAMs.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# Speed grade: clk at 0.833 ns at SS
[[goal]]
figure = "period_ns"
max = 0.833

# Sustained rate of 256-pixel regions at that period, in Mpixel/s
[[goal]]
figure = "grade_mpixel_per_s"
value = "256000 / (bench_region_cycles * period_ns)"
min = 582

# Power of the workload at TT, in mW. With the top's own part below, sixteen tiles and the top's own
# cells may take 16 x 3.5 + 27.0 = 83.0 mW, against the 87.0 mW of the logic of release 1.2.1.
[[goal]]
figure = "power_mw"
max = 3.5

[files]
synth = "build/2.1/synth/fie_tile/fie_tile.v"
def = "build/2.1/fie_tile/10_fill.def"
gds = "build/2.1/fie_tile/views/fie_tile.gds"

# Power from the top's workload run, with tile 0 as the one measured. The top
# feeds the tile where its M7 straps (one pair every 10.8 um) cross the tile's
# M6 straps, so the drop is taken from those crossings alone.
[power]
workload = "+test=workload +cases=build/2.1/tree/tests/cases/"
sources.VDD = [
  ["M6", 2.272, 1.437], ["M6", 2.272, 6.837], ["M6", 2.272, 12.237],
  ["M6", 2.272, 17.637], ["M6", 2.272, 23.037], ["M6", 2.272, 28.437],
  ["M6", 2.272, 33.837], ["M6", 2.272, 39.237], ["M6", 2.272, 44.637],
  ["M6", 13.072, 1.437], ["M6", 13.072, 6.837], ["M6", 13.072, 12.237],
  ["M6", 13.072, 17.637], ["M6", 13.072, 23.037], ["M6", 13.072, 28.437],
  ["M6", 13.072, 33.837], ["M6", 13.072, 39.237], ["M6", 13.072, 44.637],
  ["M6", 23.872, 1.437], ["M6", 23.872, 6.837], ["M6", 23.872, 12.237],
  ["M6", 23.872, 17.637], ["M6", 23.872, 23.037], ["M6", 23.872, 28.437],
  ["M6", 23.872, 33.837], ["M6", 23.872, 39.237], ["M6", 23.872, 44.637],
  ["M6", 34.672, 1.437], ["M6", 34.672, 6.837], ["M6", 34.672, 12.237],
  ["M6", 34.672, 17.637], ["M6", 34.672, 23.037], ["M6", 34.672, 28.437],
  ["M6", 34.672, 33.837], ["M6", 34.672, 39.237], ["M6", 34.672, 44.637],
  ["M6", 45.472, 1.437], ["M6", 45.472, 6.837], ["M6", 45.472, 12.237],
  ["M6", 45.472, 17.637], ["M6", 45.472, 23.037], ["M6", 45.472, 28.437],
  ["M6", 45.472, 33.837], ["M6", 45.472, 39.237], ["M6", 45.472, 44.637],
  ["M6", 56.272, 1.437], ["M6", 56.272, 6.837], ["M6", 56.272, 12.237],
  ["M6", 56.272, 17.637], ["M6", 56.272, 23.037], ["M6", 56.272, 28.437],
  ["M6", 56.272, 33.837], ["M6", 56.272, 39.237], ["M6", 56.272, 44.637],
]
sources.VSS = [
  ["M6", 2.912, 1.053], ["M6", 2.912, 6.453], ["M6", 2.912, 11.853],
  ["M6", 2.912, 17.253], ["M6", 2.912, 22.653], ["M6", 2.912, 28.053],
  ["M6", 2.912, 33.453], ["M6", 2.912, 38.853], ["M6", 2.912, 44.253],
  ["M6", 13.712, 1.053], ["M6", 13.712, 6.453], ["M6", 13.712, 11.853],
  ["M6", 13.712, 17.253], ["M6", 13.712, 22.653], ["M6", 13.712, 28.053],
  ["M6", 13.712, 33.453], ["M6", 13.712, 38.853], ["M6", 13.712, 44.253],
  ["M6", 24.512, 1.053], ["M6", 24.512, 6.453], ["M6", 24.512, 11.853],
  ["M6", 24.512, 17.253], ["M6", 24.512, 22.653], ["M6", 24.512, 28.053],
  ["M6", 24.512, 33.453], ["M6", 24.512, 38.853], ["M6", 24.512, 44.253],
  ["M6", 35.312, 1.053], ["M6", 35.312, 6.453], ["M6", 35.312, 11.853],
  ["M6", 35.312, 17.253], ["M6", 35.312, 22.653], ["M6", 35.312, 28.053],
  ["M6", 35.312, 33.453], ["M6", 35.312, 38.853], ["M6", 35.312, 44.253],
  ["M6", 46.112, 1.053], ["M6", 46.112, 6.453], ["M6", 46.112, 11.853],
  ["M6", 46.112, 17.253], ["M6", 46.112, 22.653], ["M6", 46.112, 28.053],
  ["M6", 46.112, 33.453], ["M6", 46.112, 38.853], ["M6", 46.112, 44.253],
  ["M6", 56.912, 1.053], ["M6", 56.912, 6.453], ["M6", 56.912, 11.853],
  ["M6", 56.912, 17.253], ["M6", 56.912, 22.653], ["M6", 56.912, 28.053],
  ["M6", 56.912, 33.453], ["M6", 56.912, 38.853], ["M6", 56.912, 44.253],
]

[[mode]]
name = "func"
sdc = ["constraints/2.0/fie_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fie_tile.shift.sdc"]

# Broadcast, configuration and scan inputs come from the top's S2 branch
# registers, which take 542 ps before the tile pin (specification, section
# Speed grade 2.0 at 1.2 GHz)
[[timing.port]]
name = ["bc_*", "cfg_*", "rst_n", "tile_x*", "tile_y*", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0, 0.542]

# Pixel outputs: out_reg to the pin keeps 160 ps, the top's collector the rest
[[timing.port]]
name = ["px_*"]
modes = ["func"]
output_ns = [0, 0.673]

# Scan outputs leave through the lockup latches at the falling edge, so the
# tile keeps 75% of the period and the top and the next tile the rest
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0, 25]

# Tester ports in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# The top's branch buffers drive the tile, and its pixel collector loads it
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the chains are stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the ends of the eight scan chains, added by the layout; each holds its chain's last bit until the falling edge"

[[allow]]
what = "unread_input"
names = ["bc_first"]
reason = "bc_first is part of the broadcast that every tile receives; the tile starts each region from an empty store, since draining clears every entry, and needs only bc_last"
