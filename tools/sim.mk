# Simulator commands for the testbench, used by tb/bench.mk

SIM_THREADS ?= 4

# Verilator, as the sign-off bench check runs it, with unknowns resolved at random
SIM_VERILATOR_CMD = verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	--x-assign unique --x-initial unique --output-split-cfuncs 1000
SIM_VERILATOR_RUN_ARGS = +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED)

# Poppy, four-state; the random start fills the design's state with two-state values
SIM_CMD = poppy sim --threads $(SIM_THREADS) --seed $(BENCH_SEED)
SIM_RANDOM_START = --two-state=random:$(BENCH_SEED) --two-state-module acb

.PHONY: bench-4state
bench-4state: bench-four-state
