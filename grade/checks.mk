# Own checks of release 1.3, by the rules of 1.1's and 1.2's with the grade's folders and files

GRADE_DATABASE := $(GRADE_PNR_DIR)/6_final.odb
GRADE_JSON_FIELD = $(PYTHON) -c 'import json, sys; d = json.load(open("$(GRADE_JSON)")); print(eval(sys.argv[1]))'
GRADE_TB_FILES := $(patsubst build/%,$(BUILD)/%,$(shell $(GRADE_JSON_FIELD) '" ".join(d["bench"]["files"])'))
GRADE_PERIOD := $(shell $(GRADE_JSON_FIELD) 'd["clocks"][0]["period_ns"]')

# testbench
#
# The testbench of 1.2 (the patched copy that eco-sources writes) on the grade's RTL, with every
# plusargs entry of the grade's design file at the grade's clock period
GRADE_BENCH := $(GRADE_DIR)/bench
GRADE_BENCH_SOURCES := tb/kit_cells.sv tb/fakeregfile_128x64.sv $(GRADE_RTL_FILES) $(GRADE_TB_FILES)

.PHONY: grade-bench

$(GRADE_BENCH)/plusargs.txt: $(GRADE_JSON)
	mkdir -p $(GRADE_BENCH)
	$(GRADE_JSON_FIELD) '"\n".join(d["bench"]["plusargs"])' > $@

$(GRADE_BENCH)/obj/Vacb_tb: $(ECO_SRC)/applied $(GRADE_SRC)/composed $(GRADE_JSON)
	mkdir -p $(GRADE_BENCH)
	$(SIM_VERILATOR_CMD) --top-module acb_tb -I$(ECO_SRC)/tb --Mdir $(GRADE_BENCH)/obj $(GRADE_BENCH_SOURCES) \
		> $(GRADE_BENCH)/build.log 2>&1 || (tail -n 30 $(GRADE_BENCH)/build.log; exit 1)

grade-bench: $(GRADE_BENCH)/obj/Vacb_tb $(GRADE_BENCH)/plusargs.txt
	@echo "grade-bench: clock period $(GRADE_PERIOD) ns"
	@status=0; \
	while read -r args; do \
		log=$(GRADE_BENCH)/$$(echo $$args | tr -d '+' | tr ' =' ',_').log; \
		$(GRADE_BENCH)/obj/Vacb_tb $$args +period_ns=$(GRADE_PERIOD) $(SIM_VERILATOR_RUN_ARGS) > $$log 2>&1; \
		if $(BENCH_CHECK); then echo "PASS $$args"; \
		else echo "FAIL $$args ($$log)"; grep -m 5 'BENCH FAIL' $$log; status=1; fi; \
	done < $(GRADE_BENCH)/plusargs.txt; \
	exit $$status

# Views of the grade's layout
#
# 1.1's rules in a make of their own with the grade's folders. The views are written from the
# grade's functional constraints and timed in the small top at the grade's periods.
GRADE_VIEWS_TOP_SDC := constraints/acb_1650_views_top.sdc
GRADE_HANDOFF := HANDOFF_DIR=$(GRADE_DIR)/handoff FINAL_DATABASE=$(GRADE_DATABASE) FUNC_SDC=$(GRADE_FUNC_SDC) \
  VIEWS_TOP_SDC=$(GRADE_VIEWS_TOP_SDC) HANDOFF_REVISION=1.3

.PHONY: grade-handoff grade-handoff-copies

clock_period = sed -n "s/^create_clock -name $(1) -period \([0-9.]*\) .*/\1/p" $(2)

grade-handoff: grade-final
	$(MAKE) handoff $(GRADE_HANDOFF)
	@for clock in clk csr_clk; do \
	  want=$$($(call clock_period,$$clock,$(GRADE_FUNC_SDC))); have=$$($(call clock_period,$$clock,$(GRADE_DIR)/handoff/acb.sdc)); \
	  awk -v want="$$want" -v have="$$have" 'BEGIN { exit !(want != "" && have != "" && want + 0 == have + 0) }' \
	    || { echo "grade-handoff: $$clock at '$$have' ps in the views' constraints, '$$want' ps in $(GRADE_FUNC_SDC)"; exit 1; }; \
	  echo "grade-handoff: $$clock at $$have ps in the views' constraints"; \
	done

# The netlist, parasitics, GDS and resolved constraints stay in the build folder.
grade-handoff-copies: grade-handoff
	mkdir -p handoff/1.3
	cd $(GRADE_DIR)/handoff && cp $(HANDOFF_COPIES) $(CURDIR)/handoff/1.3/
	$(MAKE) doc/placement.rst

# The documents carry the newest release's note.
doc/placement.rst: handoff/1.3/placement.rst
	cp $< $@

# Checks of the grade's layout
.PHONY: grade-equiv grade-xcheck grade-scan-sim grade-views-check grade-vt-share grade-outline-test grade-checks

# The grade is proved against 1.2's patched RTL in two steps, which ties grade/rtl to 1.2's
# function: the routed netlist against the grade's RTL, whose synthesis hints fit it, and the
# grade's synthesized netlist against 1.2's RTL. The routed netlist against 1.2's RTL in one step
# was still searching after 16 minutes.
grade-equiv: grade-final grade-sources eco-sources
	$(MAKE) equiv EQUIV_DESIGN=$(GRADE_DATABASE) RTL_FILES='$(GRADE_RTL_FILES)' \
	  SYNTH_DIR=$(GRADE_DIR)/synth EQUIV_DIR=$(GRADE_DIR)/equiv
	$(MAKE) equiv EQUIV_DESIGN=$(GRADE_NETLIST) RTL_FILES='$(ECO_RTL_FILES)' \
	  SYNTH_DIR=$(GRADE_DIR)/synth EQUIV_DIR=$(GRADE_DIR)/equiv-1.2

grade-xcheck: grade-final grade-sources
	$(MAKE) xcheck xcheck-netlist XCHECK_RTL_FILES='$(GRADE_RTL_FILES)' XCHECK_DESIGN=$(GRADE_DATABASE) \
	  XCHECK_DIR=$(GRADE_DIR)/xcheck

# The grade stitches chains of its own.
grade-scan-sim: grade-final
	$(MAKE) scan-sim SCAN_DATABASE=$(GRADE_DATABASE) SCAN_RECORD=$(GRADE_PNR_DIR)/scan_chains.txt \
	  SCAN_DIR=$(GRADE_DIR)/scan XCHECK_DIR=$(GRADE_DIR)/xcheck

grade-views-check: grade-handoff
	$(MAKE) views-check views-check-fails $(GRADE_HANDOFF)

# The grade is a drop-in for 1.1, so its abstract is held to 1.1's outline, not to its own floorplan's.
grade-outline-test: grade-handoff
	$(MAKE) outline-test outline-test-fails $(GRADE_HANDOFF) BLOCK_OUTLINE=$(PNR_DIR)/outline.txt

grade-vt-share: grade-handoff
	$(MAKE) vt-share $(GRADE_HANDOFF)

GRADE_CHECKS := grade-bench grade-equiv grade-xcheck grade-scan-sim grade-views-check grade-vt-share \
  grade-outline-test grade-floorplan-check grade-slices-check grade-outputs-check

grade-checks:
	$(MAKE) -k $(GRADE_CHECKS)
