include = ["signoff/jmm_top.limits.toml", "signoff/jmm_top.power.toml"]
design = "design.json"
patience = 4

[vars]
tile_views = "build/jmm_tile/views"

[files]
synth = "build/jmm_top/results/asap7/jmm_top/base/1_2_yosys.v"
odb = "build/jmm_top/results/asap7/jmm_top/base/6_final.odb"
gds = "build/jmm_top/results/asap7/jmm_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jmm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jmm_top.shift.sdc"]

# MEMORIES AND THE HARDENED TILE
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "jmm_tile"
lef = "$tile_views/jmm_tile.lef"
gds = "build/jmm_tile/results/asap7/jmm_tile/base/6_final.gds"
lib = { slow = "$tile_views/jmm_tile_slow.lib", typical = "$tile_views/jmm_tile_typical.lib", fast = "$tile_views/jmm_tile_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through two-flop synchronizers"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"
