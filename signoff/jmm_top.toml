include = ["signoff/jmm_top.limits.toml", "signoff/jmm_top.power.toml"]
design = "design.json"
patience = 4

[vars]
tile_views = "build/jmm_tile/views"

[files]
synth = "build/jmm_top/results/asap7/jmm_top/base/1_2_yosys.v"
# The ECO stage's variant is the final layout
odb = "build/jmm_top/results/asap7/jmm_top/eco7/6_final.odb"
gds = "build/jmm_top/results/asap7/jmm_top/eco7/6_final.gds"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req", "u_regs.ack", "core_in_reset_q"]
reason = "the register bridge's four-phase request and acknowledge, and the core's reset state, each through a two-flop synchronizer (interface, section APB behaviour)"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_write", "u_apb_bridge.req_addr", "u_apb_bridge.req_wdata"]
reason = "held from the request's rise until its acknowledge falls; the core reads them only while its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata", "u_regs.ack_err"]
reason = "held from the acknowledge's rise until the request falls; the bridge takes them only when its synchronized acknowledge rises"

# STRUCTURE
[[allow]]
what = "latch"
names = ["g_tile*.u_scan_lockup*", "scan_lockup*"]
reason = "lockup latches where a scan chain passes between clock trees, in the RTL ahead of each tile and from the flow after the last tile of a chain and after the APB bridge's flops (specification, section Scan)"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[0]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the only writable register bits are the STATUS W1C flags in bits 2:1 (interface, section Registers); the other write data bits have no register"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement, at the tail of each chain, so scan_out[c] moves from tile 2c+1 to the last flop of the top's segment c"
