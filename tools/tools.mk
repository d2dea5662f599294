# Tool commands of the flow

# Every tool runs on at most this many threads, whatever the machine has.
THREADS := 8

# The four tools must be on the path before anything runs.
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

.PHONY: tools-check
tools-check:
	@for command in $(TOOL_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "$$command is not installed"; exit 1; }; \
	done

# synthesis
SYNTH := gatesyn tools/synth.tcl
SYNTH_WORDS = $(SYNTH_DIR) $(LANES) $(THREADS)

# place and route
PNR := laypnr -threads $(THREADS) -no_splash -exit

# simulation
SIM := poppy sim --threads $(THREADS)

# equivalence
EQUIV := eqcheck
EQUIV_REFERENCE := gatesyn ref --threads $(THREADS)

-include tools/sim.mk
-include tools/pnr.mk
