# POPPY
POPPY ?= poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1

sim_options = --seed $(SIM_SEED) --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# $(call simulate,FILELIST,TOP,LOG,PLUSARGS)
simulate = $(POPPY) sim $(sim_options) -f $(1) --top $(2) $(4) > $(3) 2>&1

# Netlists run without the cells' specify blocks, so the kit's models act
# with zero delay and no timing check can turn a bit into X.
# $(call simulate_gates,FILELIST,TOP,LOG,PLUSARGS)
simulate_gates = $(POPPY) sim $(sim_options) -nospecify -f $(1) --top $(2) $(4) > $(3) 2>&1
