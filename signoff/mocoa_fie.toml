include = "signoff/mocoa_fie.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fie_tile"
lef = "build/fie_tile/views/fie_tile.lef"
lib = { slow = "build/fie_tile/views/fie_tile_slow.lib", typical = "build/fie_tile/views/fie_tile_typical.lib", fast = "build/fie_tile/views/fie_tile_fast.lib" }

[files]
synth = "build/synth/mocoa_fie/mocoa_fie.v"
def = "build/mocoa_fie/placed.def"

[[mode]]
name = "func"
sdc = ["constraints/mocoa_fie.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mocoa_fie.shift.sdc"]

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
scheme = "qualified"
from = ["u_cfg_cdc.commit_q"]
reason = "the committed configuration is held in pclk while the request is high and taken in clk only after the synchronized request arrives"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the chains are stitched after placement"
