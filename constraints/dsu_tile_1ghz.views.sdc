# dsu_tile partition, 1 GHz grade: constraints for writing the tile's timing views

# The views leave the port drivers out. A driver on clk would be counted into
# every arc of the view, and at the top the column's own buffers drive the pins.
set port_drivers 0
source constraints/dsu_tile_1ghz.sdc
