# the hardened tile, twelve copies, by the views of its own build
[[macro]]
name = "dsu_tile"
lef = "build/dsu_tile/abstract/dsu_tile.lef"
gds = "build/dsu_tile/finish/dsu_tile.gds"
lib = { slow = "build/dsu_tile/abstract/dsu_tile_ss.lib", typical = "build/dsu_tile/abstract/dsu_tile_tt.lib", fast = "build/dsu_tile/abstract/dsu_tile_ff.lib" }
