include = "signoff/fie_tile.limits.toml"
design = "designs/fie_tile.json"

# The tile is tested where it stands, in the top's bench, which needs the top's SRAMs.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[files]
synth = "build/synth/fie_tile/fie_tile.v"
def = "build/fie_tile/6_place.def"

[[mode]]
name = "func"
sdc = ["constraints/fie_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fie_tile.shift.sdc"]

# Broadcast, configuration and scan inputs come from the top's S2 branch
# registers, which take 60% of the period before the tile pin
[[timing.port]]
name = ["bc_*", "cfg_*", "rst_n", "tile_x*", "tile_y*", "scan_en", "scan_in*"]
modes = ["func"]
input_pct = [0, 60]

# Pixel outputs: out_reg to the pin keeps 25% of the period, the top's
# collector the rest
[[timing.port]]
name = ["px_*"]
modes = ["func"]
output_pct = [0, 75]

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
