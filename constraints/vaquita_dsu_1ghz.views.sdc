# Vaquita-DSU top level, 1 GHz grade: constraints for writing the top's timing views

# The views leave the port drivers out, because a driver on clk or cfg_clk
# would be counted into every arc of the view. The top's constraints set the
# drivers without a switch, so set_driving_cell does nothing while they are
# read here.
rename set_driving_cell set_driving_cell_of_sta
proc set_driving_cell {args} {}
source constraints/vaquita_dsu_1ghz.sdc
rename set_driving_cell {}
rename set_driving_cell_of_sta set_driving_cell
