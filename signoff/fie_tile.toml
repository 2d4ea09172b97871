include = "signoff/fie_tile.limits.toml"
design = "designs/fie_tile.json"

# The tile is tested where it stands, in the top's bench, which needs the top's SRAMs.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]
