# simulation is poppy, which compiles and runs in one call; pinned to SIM_CPUS
SIM_CPUS ?= 13-14
SIM_THREADS ?= 2
SIM_SEED ?= 1
POPPY ?= poppy

# the kit cell models carry no time unit
SIMULATE = taskset -c $(SIM_CPUS) $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	--seed $(SIM_SEED) --timescale 1ns/1ps

# $(1) file list, $(2) top module, $(3) plusargs
simulate_command = $(SIMULATE) -f $(1) --top $(2) $(3)
