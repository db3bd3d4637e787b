include = ["signoff/attnbwd.limits.toml", "signoff/attnbwd_feed_points.toml"]
design = "designs/attnbwd.json"
patience = 4

# The tile's views come from the tile flow. An early run of the top ahead of that flow
# points tile_views at another folder of the same views with -D.
[vars]
tile_views = "build/tile"

[files]
synth = "build/top/1_synth.v"
odb = "build/top/6_final.odb"
gds = "build/top/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/attnbwd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attnbwd_shift.sdc"]

# PORTS
# The specification's budgets are in the limits. These give the scan ports a fifth of
# the clk period in functional mode, every port its budget in shift mode, and all of them the
# outside driver and load.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.189]
output_ns = [0.0, 0.189]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "attnbwd_tile"
lef = "$tile_views/attnbwd_tile.lef"
gds = "build/tile/6_final.gds"
lib = { slow = "$tile_views/attnbwd_tile_slow.lib", typical = "$tile_views/attnbwd_tile_typical.lib", fast = "$tile_views/attnbwd_tile_fast.lib" }

# SCAN
# The patterns take in the tiles' chains as well, which pass the top as plain wires, so that
# no chain number is written here.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains, after those of the tiles, are stitched after placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the AXI4-Lite port answers OKAY (00) or SLVERR (10) only, as the interface document's register map says, so bit 0 of each response is 0"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously at its pin and passes a two-flop synchroniser in its own clock domain"

# Shift mode only shifts the scan chains and is not searched for crossings, so it needs no
# entry of its own.
