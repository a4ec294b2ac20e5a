# Vaquita-DSU top level, 1 GHz grade: functional mode

# Functional mode holds scan_en low, so scan flops capture and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/vaquita_dsu_1ghz.sdc
