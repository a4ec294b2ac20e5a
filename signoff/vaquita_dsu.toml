include = ["signoff/vaquita_dsu.limits.toml", "signoff/vaquita_dsu.tile_$tile.toml", "signoff/vaquita_dsu.ir_sources.toml"]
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
from = ["u_settings_cdc.hold"]
reason = "settings word, held still while the request is up; the core copy loads only on the synchronized request"

[power]
# The tile's own sign-off reads 5.12 mW at TT, rounded up here. Without it the
# analysis counts the tiles as drawing nothing whenever the tile's report is
# not at hand.
macro_mw.dsu_tile = 5.2
