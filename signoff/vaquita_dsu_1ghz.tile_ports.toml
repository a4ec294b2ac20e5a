# the hardened tile before it has views: its RTL ports, with no arcs
[[macro]]
name = "dsu_tile"
