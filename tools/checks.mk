# Simulator for the project's own checks, run as: $(SIMULATE) FILE_LIST TOP
SIMULATE = tools/simulate.sh
SIMULATION_THREADS ?= 4
export SIMULATION_THREADS
