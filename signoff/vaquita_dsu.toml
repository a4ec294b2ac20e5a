include = ["signoff/vaquita_dsu.limits.toml", "signoff/vaquita_dsu.tile_$tile.toml"]
design = "designs/vaquita_dsu.json"
patience = 3

# The tile enters as its built views. An early run before the tile has views
# takes its RTL ports alone, with -D tile=ports.
[vars]
tile = "views"

[files]
synth = "build/vaquita_dsu/synth/vaquita_dsu.v"
def = "build/vaquita_dsu/finish/vaquita_dsu.def"
gds = "build/vaquita_dsu/finish/vaquita_dsu.gds"

[[mode]]
name = "func"
sdc = ["constraints/vaquita_dsu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vaquita_dsu.shift.sdc"]

# reorder SRAM, with our own model because the kit's has other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# No register holds more than 16 bits, so the upper half of a write word is
# ignored, as the register map states.
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register is wider than 16 bits; the upper half of cfg_wdata is ignored by the register map"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement; the RTL declares the scan ports and passes the chains through the tiles"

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
scheme = "qualified"
from = ["u_settings_cdc.hold"]
reason = "settings word, held still while the request is up; the core copy loads only on the synchronized request"

# Bumps on a 50 um array for each rail, the VSS array offset by 25 um from the
# VDD array in both directions, landing on the M9 straps.
[power]
sources.VDD = [
  ["M9", 25.0, 25.0], ["M9", 75.0, 25.0], ["M9", 125.0, 25.0], ["M9", 175.0, 25.0], ["M9", 225.0, 25.0], ["M9", 275.0, 25.0], ["M9", 325.0, 25.0], ["M9", 375.0, 25.0], ["M9", 425.0, 25.0], ["M9", 475.0, 25.0], ["M9", 525.0, 25.0], ["M9", 575.0, 25.0], ["M9", 625.0, 25.0],
  ["M9", 25.0, 75.0], ["M9", 75.0, 75.0], ["M9", 125.0, 75.0], ["M9", 175.0, 75.0], ["M9", 225.0, 75.0], ["M9", 275.0, 75.0], ["M9", 325.0, 75.0], ["M9", 375.0, 75.0], ["M9", 425.0, 75.0], ["M9", 475.0, 75.0], ["M9", 525.0, 75.0], ["M9", 575.0, 75.0], ["M9", 625.0, 75.0],
  ["M9", 25.0, 125.0], ["M9", 75.0, 125.0], ["M9", 125.0, 125.0], ["M9", 175.0, 125.0], ["M9", 225.0, 125.0], ["M9", 275.0, 125.0], ["M9", 325.0, 125.0], ["M9", 375.0, 125.0], ["M9", 425.0, 125.0], ["M9", 475.0, 125.0], ["M9", 525.0, 125.0], ["M9", 575.0, 125.0], ["M9", 625.0, 125.0],
]
sources.VSS = [
  ["M9", 50.0, 50.0], ["M9", 100.0, 50.0], ["M9", 150.0, 50.0], ["M9", 200.0, 50.0], ["M9", 250.0, 50.0], ["M9", 300.0, 50.0], ["M9", 350.0, 50.0], ["M9", 400.0, 50.0], ["M9", 450.0, 50.0], ["M9", 500.0, 50.0], ["M9", 550.0, 50.0], ["M9", 600.0, 50.0],
  ["M9", 50.0, 100.0], ["M9", 100.0, 100.0], ["M9", 150.0, 100.0], ["M9", 200.0, 100.0], ["M9", 250.0, 100.0], ["M9", 300.0, 100.0], ["M9", 350.0, 100.0], ["M9", 400.0, 100.0], ["M9", 450.0, 100.0], ["M9", 500.0, 100.0], ["M9", 550.0, 100.0], ["M9", 600.0, 100.0],
  ["M9", 50.0, 150.0], ["M9", 100.0, 150.0], ["M9", 150.0, 150.0], ["M9", 200.0, 150.0], ["M9", 250.0, 150.0], ["M9", 300.0, 150.0], ["M9", 350.0, 150.0], ["M9", 400.0, 150.0], ["M9", 450.0, 150.0], ["M9", 500.0, 150.0], ["M9", 550.0, 150.0], ["M9", 600.0, 150.0],
]
