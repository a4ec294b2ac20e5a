include = ["signoff/dsu_tile.limits.toml", "signoff/dsu_tile.ir_sources.toml"]
design = "designs/dsu_tile_1ghz.json"

[files]
synth = "build/1ghz/dsu_tile/synth/dsu_tile.v"
def = "build/1ghz/dsu_tile/finish/dsu_tile.def"
gds = "build/1ghz/dsu_tile/finish/dsu_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/dsu_tile_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsu_tile_1ghz.shift.sdc"]

# Port budgets are the top's to give. The issue bus and ret_ready come from
# registers in the column and ret_* go into its return registers, up to about
# 320 um away (the derivation is beside the delays in the SDC).
[[timing.port]]
name = ["issue_*", "ret_*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# reset and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The top's reorder SRAM is simulated with the rest of the top's RTL around the tile.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement; the RTL only declares the scan ports"

# the grade's own goal
[[goal]]
figure = "period_ns"
max = 1.0
