# simulation is poppy, compiled and run in one call, pinned to CPUS
SIM_CPUS ?= 0-1
SIM_THREADS ?= 2
SIM_SEED ?= 1
POPPY ?= poppy

# $(1) file list, $(2) top module
SIMULATE = taskset -c $(SIM_CPUS) $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED)
simulate_command = $(SIMULATE) -f $(1) --top $(2)
