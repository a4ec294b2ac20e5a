# Vaquita-DSU top level, 1 GHz grade: scan shift, both clocks at 10 ns

# Shift holds scan_en high, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

set scan_shift 1
source constraints/vaquita_dsu_1ghz.sdc
