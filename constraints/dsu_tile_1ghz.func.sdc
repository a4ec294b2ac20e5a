# dsu_tile partition, 1 GHz grade: functional mode

# Functional mode holds scan_en low, so scan flops capture and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/dsu_tile_1ghz.sdc
