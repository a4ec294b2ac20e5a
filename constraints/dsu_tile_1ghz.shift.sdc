# dsu_tile partition, 1 GHz grade: scan shift at 10 ns

# Shift holds scan_en high, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

set scan_shift 1
source constraints/dsu_tile_1ghz.sdc
