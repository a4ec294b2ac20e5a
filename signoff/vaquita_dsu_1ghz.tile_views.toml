# the grade's hardened tile, twelve copies, by the views of its own build,
# with the whole sign-off run of its own configuration
[[macro]]
name = "dsu_tile"
lef = "build/1ghz/dsu_tile/abstract/dsu_tile.lef"
gds = "build/1ghz/dsu_tile/finish/dsu_tile.gds"
lib = { slow = "build/1ghz/dsu_tile/abstract/dsu_tile_ss.lib", typical = "build/1ghz/dsu_tile/abstract/dsu_tile_tt.lib", fast = "build/1ghz/dsu_tile/abstract/dsu_tile_ff.lib" }
report = "build/1ghz/signoff/dsu_tile_1ghz/report.json"
