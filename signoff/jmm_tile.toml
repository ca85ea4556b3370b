include = "signoff/jmm_tile.limits.toml"
design = "designs/jmm_tile.json"

[files]
synth = "build/jmm_tile/results/asap7/jmm_tile/base/1_2_yosys.v"
odb = "build/jmm_tile/results/asap7/jmm_tile/base/6_final.odb"
gds = "build/jmm_tile/results/asap7/jmm_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jmm_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jmm_tile.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"

# PORTS
# Every tile port meets a register of the top within one cycle; the top takes 600 ps of it
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# A chain passes between tiles through the top, which takes 4 ns of the 10 ns shift cycle
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile takes its reset from a register of the top, fed by the top synchronizer that follows the pin in test mode, and its clock gates open on scan_en, so nothing in the tile depends on test mode; the pin stays in the fixed tile interface"
