# Tool commands of the flow

# Every tool runs on at most this many threads, whatever the machine has.
THREADS := 8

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
