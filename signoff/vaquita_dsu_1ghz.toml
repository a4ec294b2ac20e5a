include = ["signoff/vaquita_dsu.limits.toml", "signoff/vaquita_dsu_1ghz.tile_$tile.toml", "signoff/vaquita_dsu.ir_sources.toml"]
design = "designs/vaquita_dsu_1ghz.json"
patience = 3

# The tile enters as its built views. An early run before the tile has views
# takes its RTL ports alone, with -D tile=ports.
[vars]
tile = "views"
# the run whose activity gives power: the full-rate workload, or with
# -D workload=... the single-issue one, for the power-capping figure
workload = "test=workload,seed=8"

[files]
synth = "build/1ghz/vaquita_dsu/synth/vaquita_dsu.v"
def = "build/1ghz/vaquita_dsu/finish/vaquita_dsu.def"
gds = "build/1ghz/vaquita_dsu/finish/vaquita_dsu.gds"

[[mode]]
name = "func"
sdc = ["constraints/vaquita_dsu_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vaquita_dsu_1ghz.shift.sdc"]

# reorder SRAM, with our own model because the kit's has other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Only SINGLE_ISSUE reads the upper half of a write word, so bits 31 to 17
# are ignored, as the register map states.
[[allow]]
what = "unread_input"
names = ["cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register holds a bit above 16; cfg_wdata[31:17] are ignored by the register map"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the clock tree; the RTL declares the scan ports and passes the chains through the tiles"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
reason = "outside reset pins, each taken in by the two-stage reset synchronizer of its own domain"

# settings handshake and status, through dsu_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_settings_cdc.request", "u_settings_cdc.acknowledge"]
reason = "request and acknowledge of the four-phase settings handshake"

[[crossing]]
scheme = "synchroniser"
from = ["core_running"]
reason = "the core domain's running flag, read in STATUS bit 0"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_reset_sync.rst_n_out"]
reason = "the register domain's reset state, which tells the core side to load the reset settings"

[[crossing]]
scheme = "synchroniser"
from = ["tile_busy"]
reason = "each tile's busy bit, read in TILE_BUSY; the bits are independent levels"

[[crossing]]
scheme = "qualified"
from = ["u_settings_cdc.hold", "u_settings_cdc.hold_single_issue"]
reason = "settings word and its SINGLE_ISSUE bit, held still while the request is up; the core copies load only on the synchronized request"

# the grade's own goal
[[goal]]
figure = "period_ns"
max = 1.0

# single issue: one element a cycle at most, and close to it under load
[[goal]]
figure = "bench_b64_single_issue_results_per_cycle"
max = 1.0

[[goal]]
figure = "bench_b64_single_issue_results_per_cycle"
min = 0.95

[power]
workload = "$workload"
# The grade's tile reads 6.04 mW at TT in its own sign-off, rounded up here.
# Without it the analysis counts the tiles as drawing nothing whenever the
# tile's report is not at hand.
macro_mw.dsu_tile = 6.1
