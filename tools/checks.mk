# Simulator for the project's own checks, run as: $(SIMULATE) FILE_LIST TOP
SIMULATE = tools/simulate.sh
SIMULATE_NETLIST = tools/simulate.sh --netlist
SIMULATION_THREADS ?= 4
export SIMULATION_THREADS
