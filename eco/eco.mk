# Revision 1.2: a metal-only ECO on release 1.1's routed layout
#
# The patches in eco/ are applied to a copy of rtl/ and tb/ under $(ECO_DIR)/src, which is
# synthesized by the unchanged synthesis script into the ECO's own netlist. The ECO stage rewires
# spare cells of 1.1's final database and routes only the nets it touches.

ECO_DIR := $(BUILD)/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_JSON := eco/acb_eco1.json
ECO_PATCHES := eco/eco1_rtl.patch eco/eco1_tb.patch
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/acb.v
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_JSON)"))["files"]))')
ECO_TB_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_JSON)"))["bench"]["files"]))')

.PHONY: eco-sources eco-synth eco-bench eco-bench-four-state eco-route eco-final eco-signoff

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

# synthesis of the patched RTL, with the script and settings of 1.1
$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_SRC)/applied FORCE
	$(call write_stamp,$(call hash_of,$(ECO_JSON) $(ECO_SRC)/applied constraints/acb_func.sdc tools/synth.tcl tools/tools.mk flow/macro_power_lib.py,$(LANES) $(SYNTH) $(SYNTH_WORDS)))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha | $(MACRO_LIB)
	$(SYNTH) $(ECO_SYNTH_DIR) $(LANES) $(THREADS) $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ECO_SYNTH_DIR)/summary.txt

eco-synth: $(ECO_NETLIST)

# the testbench on the patched RTL: every plusargs entry of the ECO's design file, as tb/bench.mk
# runs 1.1's
ECO_BENCH := $(ECO_DIR)/bench
ECO_BENCH_SOURCES := tb/kit_cells.sv tb/fakeregfile_128x64.sv $(ECO_RTL_FILES) $(ECO_TB_FILES)

$(ECO_BENCH)/plusargs.txt: $(ECO_JSON)
	mkdir -p $(ECO_BENCH)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(ECO_JSON)"))["bench"]["plusargs"]))' > $@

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

# The ECO stage on 1.1's final database: rewire the spares, route the touched nets around the rest,
# splice them in and check and time the result.
ECO_CHANGES := eco/eco1_changes.tcl
ECO_ENV = $(FLOW_ENV) RESULTS_DIR=$(ECO_PNR_DIR) ECO_RESULTS_DIR=$(ECO_PNR_DIR) ECO_START=$(PNR_DIR)/6_final.odb \
  ECO_CHANGES=$(ECO_CHANGES) ECO_DEF=$(ECO_PNR_DIR)/eco_spliced.def

$(ECO_PNR_DIR)/eco.sha: $(PNR_DIR)/final.sha FORCE
	$(call write_stamp,$(call hash_of,$(PNR_DIR)/final.sha $(ECO_CHANGES) flow/eco_edit.tcl flow/eco_route.tcl flow/eco_splice.py flow/eco_final.tcl flow/setup.tcl flow/port_skew.tcl,$(FLOW_SETTINGS)))

$(ECO_PNR_DIR)/6_final.odb: $(ECO_PNR_DIR)/eco.sha $(PNR_DIR)/6_final.odb
	@echo eco: $(ECO_PNR_DIR)/eco_edit.log
	@$(ECO_ENV) $(PNR_STAGE) -log $(ECO_PNR_DIR)/eco_edit.log flow/eco_edit.tcl > /dev/null
	@grep '^eco:' $(ECO_PNR_DIR)/eco_edit.log
	@$(ECO_ENV) $(PNR_STAGE) -log $(ECO_PNR_DIR)/eco_route.log flow/eco_route.tcl > /dev/null
	@grep '^eco:\|DRT-0199' $(ECO_PNR_DIR)/eco_route.log | tail -n 2
	@$(PYTHON) flow/eco_splice.py --edited $(ECO_PNR_DIR)/eco_edit.def --routed $(ECO_PNR_DIR)/eco_routed.def \
	  --nets $(ECO_PNR_DIR)/eco_nets.txt --out $(ECO_PNR_DIR)/eco_spliced.def
	@$(ECO_ENV) $(PNR_STAGE) -log $(ECO_PNR_DIR)/6_final.log flow/eco_final.tcl > /dev/null
	@cat $(ECO_PNR_DIR)/6_final_timing.txt

eco-route: $(ECO_PNR_DIR)/6_final.odb

$(ECO_PNR_DIR)/6_final_%.txt: $(ECO_PNR_DIR)/6_final.odb flow/corner_report.tcl flow/port_skew.tcl flow/path_kinds.tcl $(FUNC_SDC)
	@$(FLOW_ENV) RESULTS_DIR=$(ECO_PNR_DIR) LIB_FILES='$(call kit_libs,$*) $(MACRO_LIB)' CORNER=$* FUNC_SDC=$(FUNC_SDC) \
	  $(PNR_STAGE) -log $(ECO_PNR_DIR)/6_final_$*.log flow/corner_report.tcl > /dev/null
	@grep -h 'wns\|port skew' $@

$(ECO_PNR_DIR)/6_final.gds: $(ECO_PNR_DIR)/6_final.odb flow/merge_gds.py
	@echo gds: $(ECO_PNR_DIR)/6_final_gds.log
	@klayout -zz -r flow/merge_gds.py -rd design=$(ECO_PNR_DIR)/6_final.def -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs='$(abspath $(FINAL_LEFS))' \
	  -rd cells='$(FINAL_CELL_GDS)' -rd top=acb -rd allow_empty=fakeregfile_128x64 \
	  > $(ECO_PNR_DIR)/6_final_gds.log 2>&1 || { cat $(ECO_PNR_DIR)/6_final_gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(ECO_PNR_DIR)/6_final_gds.log

eco-final: $(ECO_PNR_DIR)/6_final.gds $(FINAL_CORNERS:%=$(ECO_PNR_DIR)/6_final_%.txt)

# Hand-off views of the ECO layout, written by the same rules as 1.1's into a folder of their own
ECO_HANDOFF := HANDOFF_DIR=$(ECO_DIR)/handoff FINAL_DATABASE=$(ECO_PNR_DIR)/6_final.odb HANDOFF_REVISION=1.2

.PHONY: eco-handoff eco-handoff-copies
eco-handoff: eco-final
	$(MAKE) handoff $(ECO_HANDOFF)

eco-handoff-copies: eco-handoff
	mkdir -p handoff/1.2
	cd $(ECO_DIR)/handoff && cp $(HANDOFF_COPIES) $(CURDIR)/handoff/1.2/

# Own checks of the ECO layout, by the rules of 1.1's with the ECO's files
.PHONY: eco-equiv eco-xcheck eco-scan-sim eco-views-check eco-vt-share eco-outline-test eco-slices-check \
  eco-masks eco-masks-fails eco-checks

eco-equiv: eco-route $(ECO_NETLIST)
	$(MAKE) equiv EQUIV_DESIGN=$(ECO_PNR_DIR)/6_final.odb RTL_FILES='$(ECO_RTL_FILES)' \
	  SYNTH_DIR=$(ECO_SYNTH_DIR) EQUIV_DIR=$(ECO_DIR)/equiv

eco-xcheck: eco-route eco-sources
	$(MAKE) xcheck xcheck-netlist XCHECK_RTL_FILES='$(ECO_RTL_FILES)' XCHECK_DESIGN=$(ECO_PNR_DIR)/6_final.odb \
	  XCHECK_DIR=$(ECO_DIR)/xcheck

# The ECO leaves the chains as 1.1 stitched them.
eco-scan-sim: eco-route
	$(MAKE) scan-sim SCAN_DATABASE=$(ECO_PNR_DIR)/6_final.odb SCAN_DIR=$(ECO_DIR)/scan XCHECK_DIR=$(ECO_DIR)/xcheck

eco-views-check: eco-handoff
	$(MAKE) views-check views-check-fails $(ECO_HANDOFF)

# The outline is 1.1's floorplan's, which the ECO keeps.
eco-outline-test: eco-handoff
	$(MAKE) outline-test outline-test-fails $(ECO_HANDOFF) BLOCK_OUTLINE=$(PNR_DIR)/outline.txt

eco-vt-share: eco-handoff
	$(MAKE) vt-share $(ECO_HANDOFF)

eco-slices-check: eco-route
	$(PYTHON) flow/check_slices.py --sites $(PNR_DIR)/slices.sites --def $(ECO_PNR_DIR)/6_final.def

# Masks to cut again: the GDS layers that differ from 1.1's. Only metal and via layers may.
eco-masks: $(ECO_PNR_DIR)/6_final.gds $(PNR_DIR)/6_final.gds flow/gds_layer_diff.py
	$(PYTHON) flow/gds_layer_diff.py --old $(PNR_DIR)/6_final.gds --new $(ECO_PNR_DIR)/6_final.gds --top acb \
	  --expect-only metal | tee $(ECO_DIR)/masks.txt

# The comparison must fail on a copy of the ECO's GDS with one cell moved.
eco-masks-fails: $(ECO_PNR_DIR)/6_final.gds flow/gds_layer_diff.py tests/faults/move_one_cell_gds.py
	@mkdir -p $(ECO_DIR)/masks-fault
	$(PYTHON) tests/faults/move_one_cell_gds.py $(ECO_PNR_DIR)/6_final.gds $(ECO_DIR)/masks-fault/moved.gds
	@if $(PYTHON) flow/gds_layer_diff.py --old $(PNR_DIR)/6_final.gds --new $(ECO_DIR)/masks-fault/moved.gds \
	    --top acb --expect-only metal > $(ECO_DIR)/masks-fault/diff.txt; then \
	  cat $(ECO_DIR)/masks-fault/diff.txt; echo "eco-masks-fails: the moved cell passed"; exit 1; fi
	@grep 'GDS-DIFF FAIL' $(ECO_DIR)/masks-fault/diff.txt

ECO_CHECKS := eco-bench eco-mutants eco-equiv eco-xcheck eco-scan-sim eco-views-check eco-vt-share \
  eco-outline-test eco-slices-check eco-masks eco-masks-fails

eco-checks:
	$(MAKE) -k $(ECO_CHECKS)

# Mutants of the ECO's changed lines in the CSR block: the saturate or csr run must fail on each.
.PHONY: eco-mutants
eco-mutants: SIM_THREADS := 4
eco-mutants: $(ECO_SRC)/applied $(ECO_BENCH)/plusargs.txt
	$(PYTHON) tests/eco1_mutants.py --sources-dir $(ECO_SRC) --design $(ECO_JSON) \
	  --plusargs-file $(ECO_BENCH)/plusargs.txt --work $(ECO_DIR)/mutants --tests saturate csr \
	  --verilator-cmd '$(SIM_VERILATOR_CMD)' --run-args '+period_ns=$(BENCH_PERIOD) $(SIM_VERILATOR_RUN_ARGS)'
