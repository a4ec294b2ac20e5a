include = ["signoff/vaquita_dsu.limits.toml", "signoff/vaquita_dsu.tile_$tile.toml", "signoff/vaquita_dsu.ir_sources.toml"]
design = "designs/vaquita_dsu_eco.json"
patience = 3

# The tile enters as its built views. An early run before the tile has views
# takes its RTL ports alone, with -D tile=ports.
[vars]
tile = "views"

# The ECO'd top: the patched RTL's netlist, which equivalence proves the
# layout against, and the layout of the ECO's last stage
[files]
synth = "build/vaquita_dsu/eco_synth/vaquita_dsu.v"
def = "build/vaquita_dsu/eco_finish/vaquita_dsu.def"
gds = "build/vaquita_dsu/eco_finish/vaquita_dsu.gds"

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

# The ECO keeps the base top's pins, outline, placement and clock tree. The
# exceptions are the changes that the ECO makes on purpose, as its logic step
# lists them in eco_logic/reports/changes.rpt.
[frozen]
start = "build/vaquita_dsu/finish/vaquita_dsu.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # removed: the read-data gates of u_regs that fed only the twelve inputs
  # that the new read mux took over, and two slew buffers on their nets
  "load_slew15655", "load_slew15656",
  "u_regs._264_", "u_regs._265_", "u_regs._266_", "u_regs._268_", "u_regs._269_", "u_regs._270_",
  "u_regs._271_", "u_regs._272_", "u_regs._273_", "u_regs._274_", "u_regs._275_", "u_regs._276_",
  "u_regs._277_", "u_regs._278_", "u_regs._279_",
  # new sinks of the clock tree: the twelve busy flops and their synchronizers
  "tile_busy*", "g_busy*",
]
reason = "the ECO removes the base's read-data gates that only fed the inputs of u_regs.rdata_q[11:0], which the new read mux now drives, and two slew buffers on their nets; its 36 new flops (tile_busy and the 12 two-stage g_busy synchronizers) are new sinks on leaves of the base's clock trees, whose buffers and places do not change"

# at most 400 new cells, and none of the base top's moved
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_moved"
max = 0

[power]
# The tile's own sign-off reads 5.12 mW at TT, rounded up here. Without it the
# analysis counts the tiles as drawing nothing whenever the tile's report is
# not at hand.
macro_mw.dsu_tile = 5.2
