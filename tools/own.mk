# Simulator command lines of the own checks in scripts/own.mk

# shift through the scan chains of a netlist, from an unknown start
SCAN_SIM = $(SIM) sim -nospecify --threads $(THREADS) --top scan_shift_tb
SCAN_SIM_TOP = $(SCAN_SIM) -DSCAN_TOP
# the folder of the generated order probes follows
SCAN_SIM_INCLUDE = -I

# reset from an all-unknown start, on the RTL and on netlists
RESET_X_SIM = $(SIM) sim --threads $(THREADS) --top reset_x_tb
RESET_X_SIM_NETLIST = $(SIM) sim -nospecify --threads $(THREADS) --top reset_x_tb
