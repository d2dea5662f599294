# Revision 1.2: saturating event counters and IDENT 0xACB002, built on release 1.1's layout
#
# The testbench additions and the patches in eco/ are applied to a copy of rtl/ and tb/ under
# $(ECO_DIR)/src, which 1.2's own synthesis, bench and checks read. Its layout is 1.1's: the flow
# runs on 1.1's netlist with 1.1's settings, and at the end of routing adds the gates of
# eco/eco1_gates.tcl, which make 1.1's netlist into 1.2's (flow/eco_gates.tcl). The equivalence
# check proves the final netlist equal to 1.2's RTL.

ECO_DIR := $(BUILD)/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_JSON := eco/acb_eco1.json
ECO_PATCHES := $(TB_PATCHES) eco/eco1_rtl.patch eco/eco1_tb.patch
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/acb.v
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_DATABASE := $(ECO_PNR_DIR)/6_final.odb
ECO_JSON_FIELD = $(PYTHON) -c 'import json, sys; d = json.load(open("$(ECO_JSON)")); print(eval(sys.argv[1]))'
ECO_RTL_FILES := $(patsubst build/%,$(BUILD)/%,$(shell $(ECO_JSON_FIELD) '" ".join(d["files"])'))
ECO_TB_FILES := $(patsubst build/%,$(BUILD)/%,$(shell $(ECO_JSON_FIELD) '" ".join(d["bench"]["files"])'))

.PHONY: eco-sources eco-bench

# patched copies of the RTL and the testbench
$(ECO_SRC)/inputs.sha: FORCE
	$(call write_stamp,$(call hash_of,$(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.svh)))

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for p in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$p || exit 1; done
	cp $< $@

eco-sources: $(ECO_SRC)/applied

# 1.2's synthesis, with the script and settings of 1.1, and the layout from 1.1's netlist
ECO_GATES := eco/eco1_gates.tcl
ECO_VARS = SYNTH_DIR=$(ECO_SYNTH_DIR) NETLIST=$(ECO_NETLIST) PNR_DIR=$(ECO_PNR_DIR) RTL_FILES='$(ECO_RTL_FILES)' \
  HANDOFF_DIR=$(ECO_DIR)/handoff PNR_NETLIST=$(NETLIST) LAYOUT_SETTINGS="ROUTE_PATCH=$(ECO_GATES)" \
  ROUTE_HOLD_FILES="$(ECO_GATES) flow/eco_gates.tcl"

ECO_STAGES := synth floorplan place place-timing cts route final final-corners route-gate \
  floorplan-check slices-check outputs-check layout-picture
.PHONY: $(ECO_STAGES:%=eco-%)

$(ECO_STAGES:%=eco-%): eco-%: eco-sources $(NETLIST)
	$(MAKE) $* $(ECO_VARS)

# the testbench on the patched RTL: every plusargs entry of the ECO's design file, as tb/bench.mk
# runs 1.1's
ECO_BENCH := $(ECO_DIR)/bench
ECO_BENCH_SOURCES := tb/kit_cells.sv tb/fakeregfile_128x64.sv $(ECO_RTL_FILES) $(ECO_TB_FILES)

$(ECO_BENCH)/plusargs.txt: $(ECO_JSON)
	mkdir -p $(ECO_BENCH)
	$(ECO_JSON_FIELD) '"\n".join(d["bench"]["plusargs"])' > $@

$(ECO_BENCH)/obj/Vacb_tb: $(ECO_SRC)/applied
	mkdir -p $(ECO_BENCH)
	$(SIM_VERILATOR_CMD) --top-module acb_tb -I$(ECO_SRC)/tb --Mdir $(ECO_BENCH)/obj $(ECO_BENCH_SOURCES) \
		> $(ECO_BENCH)/build.log 2>&1 || (tail -n 30 $(ECO_BENCH)/build.log; exit 1)

eco-bench: $(ECO_BENCH)/obj/Vacb_tb $(ECO_BENCH)/plusargs.txt
	@status=0; \
	while read -r args; do \
		log=$(ECO_BENCH)/$$(echo $$args | tr -d '+' | tr ' =' ',_').log; \
		$(ECO_BENCH)/obj/Vacb_tb $$args +period_ns=$(BENCH_PERIOD) $(SIM_VERILATOR_RUN_ARGS) > $$log 2>&1; \
		if $(BENCH_CHECK); then echo "PASS $$args"; \
		else echo "FAIL $$args ($$log)"; grep -m 5 'BENCH FAIL' $$log; status=1; fi; \
	done < $(ECO_BENCH)/plusargs.txt; \
	exit $$status

# hand-off views of 1.2, written by the same rules as 1.1's into a folder of their own
ECO_HANDOFF := $(ECO_VARS) FINAL_DATABASE=$(ECO_DATABASE) HANDOFF_REVISION=1.2

.PHONY: eco-handoff eco-handoff-copies
eco-handoff: eco-final
	$(MAKE) handoff $(ECO_HANDOFF)

eco-handoff-copies: eco-handoff
	mkdir -p handoff/1.2
	cd $(ECO_DIR)/handoff && cp $(HANDOFF_COPIES) $(CURDIR)/handoff/1.2/

# own checks of 1.2's layout, by the rules of 1.1's with 1.2's files
.PHONY: eco-equiv eco-xcheck eco-scan-sim eco-views-check eco-vt-share eco-outline-test eco-checks

eco-equiv: eco-final
	$(MAKE) equiv $(ECO_VARS) EQUIV_DESIGN=$(ECO_DATABASE) EQUIV_DIR=$(ECO_DIR)/equiv

eco-xcheck: eco-final
	$(MAKE) xcheck xcheck-netlist $(ECO_VARS) XCHECK_RTL_FILES='$(ECO_RTL_FILES)' XCHECK_DESIGN=$(ECO_DATABASE) \
	  XCHECK_DIR=$(ECO_DIR)/xcheck

eco-scan-sim: eco-final
	$(MAKE) scan-sim $(ECO_VARS) SCAN_DATABASE=$(ECO_DATABASE) SCAN_RECORD=$(ECO_PNR_DIR)/scan_chains.txt \
	  SCAN_DIR=$(ECO_DIR)/scan XCHECK_DIR=$(ECO_DIR)/xcheck

eco-views-check: eco-handoff
	$(MAKE) views-check views-check-fails $(ECO_HANDOFF)

eco-outline-test: eco-handoff
	$(MAKE) outline-test outline-test-fails $(ECO_HANDOFF) BLOCK_OUTLINE=$(ECO_PNR_DIR)/outline.txt

eco-vt-share: eco-handoff
	$(MAKE) vt-share $(ECO_HANDOFF)

ECO_CHECKS := eco-bench eco-mutants eco-route-gate eco-equiv eco-xcheck eco-scan-sim eco-views-check \
  eco-vt-share eco-outline-test eco-floorplan-check eco-slices-check eco-outputs-check

eco-checks:
	$(MAKE) -k $(ECO_CHECKS)

# Mutants of 1.2's changed lines in the CSR block: the saturate or csr run must fail on each.
.PHONY: eco-mutants
eco-mutants: SIM_THREADS := 4
eco-mutants: $(ECO_SRC)/applied $(ECO_BENCH)/plusargs.txt
	$(PYTHON) tests/eco1_mutants.py --sources-dir $(ECO_SRC) --design $(ECO_JSON) \
	  --plusargs-file $(ECO_BENCH)/plusargs.txt --work $(ECO_DIR)/mutants --tests saturate csr \
	  --verilator-cmd '$(SIM_VERILATOR_CMD)' --run-args '+period_ns=$(BENCH_PERIOD) $(SIM_VERILATOR_RUN_ARGS)'
