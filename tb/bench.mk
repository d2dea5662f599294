# Testbench runs: every plusargs entry of design.json's bench, in Verilator
# (bench) and in the four-state simulator (bench-four-state)

BENCH_BUILD := build/bench
BENCH_TOP := acb_tb
BENCH_SEED ?= 1
BENCH_JSON = python3 -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))'
BENCH_PERIOD := $(shell $(BENCH_JSON) 'd["clocks"][0]["period_ns"]')
BENCH_RTL := $(shell $(BENCH_JSON) '" ".join(d["files"])')
BENCH_TB := $(shell $(BENCH_JSON) '" ".join(d["bench"]["files"])')
BENCH_SOURCES := tb/kit_cells.sv tb/fakeregfile_128x64.sv $(BENCH_RTL) $(BENCH_TB)
BENCH_BINARY := $(BENCH_BUILD)/obj/V$(BENCH_TOP)

# A run passes when its last line ahead of the simulator's closing report is BENCH PASS
BENCH_CHECK = grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log

.PHONY: bench bench-four-state

$(BENCH_BUILD)/plusargs.txt: design.json
	mkdir -p $(BENCH_BUILD)
	$(BENCH_JSON) '"\n".join(d["bench"]["plusargs"])' > $@

$(BENCH_BINARY): $(BENCH_SOURCES) tb/acb_tb_tests.svh
	mkdir -p $(BENCH_BUILD)
	$(SIM_VERILATOR_CMD) --top-module $(BENCH_TOP) -Itb --Mdir $(BENCH_BUILD)/obj $(BENCH_SOURCES) \
		> $(BENCH_BUILD)/build.log 2>&1 || (tail -n 30 $(BENCH_BUILD)/build.log; exit 1)

bench: $(BENCH_BINARY) $(BENCH_BUILD)/plusargs.txt
	@status=0; \
	while read -r args; do \
		log=$(BENCH_BUILD)/$$(echo $$args | tr -d '+' | tr ' =' ',_').log; \
		start=$$(date +%s%N); \
		$(BENCH_BINARY) $$args +period_ns=$(BENCH_PERIOD) $(SIM_VERILATOR_RUN_ARGS) > $$log 2>&1; \
		ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		if $(BENCH_CHECK); then echo "PASS $$args ($$ms ms)"; \
		else echo "FAIL $$args ($$ms ms, $$log)"; grep -m 5 'BENCH FAIL' $$log; status=1; fi; \
	done < $(BENCH_BUILD)/plusargs.txt; \
	exit $$status

# The first run starts the design from a random two-state value, the others from unknowns
bench-four-state: $(BENCH_BUILD)/plusargs.txt
	@mkdir -p $(BENCH_BUILD)/four-state
	@printf '%s\n' -Itb $(BENCH_SOURCES) > $(BENCH_BUILD)/four-state/files.f
	@status=0; first=1; \
	while read -r args; do \
		log=$(BENCH_BUILD)/four-state/$$(echo $$args | tr -d '+' | tr ' =' ',_').log; \
		if [ $$first = 1 ]; then start="$(SIM_RANDOM_START)"; else start=""; fi; first=0; \
		$(SIM_CMD) $$start -f $(BENCH_BUILD)/four-state/files.f --top $(BENCH_TOP) $$args \
			+period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
		if $(BENCH_CHECK); then echo "PASS $$args"; \
		else echo "FAIL $$args ($$log)"; grep -m 5 'BENCH FAIL' $$log; status=1; fi; \
	done < $(BENCH_BUILD)/plusargs.txt; \
	exit $$status
