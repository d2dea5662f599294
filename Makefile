# Silkworm-ACB accumulation buffer

LANES ?= 40
PYTHON ?= python3
SIGNOFF ?= signoff
BUILD := build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Checks of the project's own that a sign-off run adds; the included makefiles append to it.
OWN_CHECKS :=

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.PHONY: kit synth early-synth early signoff ci clean FORCE

# The bank macro and its simulation model, ahead of the flow's makefile, which reads them. A
# derivative names its own bank on make's command line.
BANK_MACRO ?= fakeregfile_128x64
BANK_MODEL ?= tb/fakeregfile_128x64.sv
export BANK_MACRO

include tools/tools.mk
-include flow/flow.mk
-include tb/bench.mk
-include model/model.mk
-include tests/cases/cases.mk

space := $(subst ,, )
comma := ,

# Each stamp holds a hash of its inputs and is rewritten only when that changes, so a fresh checkout
# rebuilds nothing that the build folder already holds for the same sources.
hash_of = $(shell { echo '$(2)'; sha256sum $(1) 2>&1; } | sha256sum | cut -c1-32)
define write_stamp
@mkdir -p $(@D)
@echo '$(1)' | cmp -s - $@ || echo '$(1)' > $@
endef

# The testbench of 1.1: the locked testbench with the additions of tb/acb_tb_fixes.patch, composed
# under $(BUILD)/src as design.json names it. The patched copies of the other releases start from
# the same additions.
TB_SRC := $(BUILD)/src
TB_PATCHES := tb/acb_tb_fixes.patch

$(TB_SRC)/inputs.sha: FORCE
	$(call write_stamp,$(call hash_of,$(TB_PATCHES) $(wildcard tb/*.sv tb/*.svh)))

$(TB_SRC)/applied: $(TB_SRC)/inputs.sha
	rm -rf $(TB_SRC)/tb
	cp -r tb $(TB_SRC)/
	for p in $(TB_PATCHES); do patch -s -d $(TB_SRC) -p1 < $$p || exit 1; done
	cp $< $@

.PHONY: bench-sources
bench-sources: $(TB_SRC)/applied

# Mutants of the lines that refuse a start in a CSR reset and complete a layer behind drops: on
# each, some run of 1.1's bench must fail.
.PHONY: fix-mutants
fix-mutants: SIM_THREADS := 4
fix-mutants: $(TB_SRC)/applied $(BENCH_BUILD)/plusargs.txt
	rm -rf $(BUILD)/fix_mutants/src
	mkdir -p $(BUILD)/fix_mutants/src
	cp -r rtl $(TB_SRC)/tb $(BUILD)/fix_mutants/src/
	$(PYTHON) tests/fix_mutants.py --sources-dir $(BUILD)/fix_mutants/src --design design.json \
	  --plusargs-file $(BENCH_BUILD)/plusargs.txt --models tb/kit_cells.sv tb/fakeregfile_128x64.sv \
	  --work $(BUILD)/fix_mutants/work --jobs $(SIM_THREADS) --build-cmd '$(SIM_VERILATOR_CMD)' \
	  --run-args '+period_ns=$(BENCH_PERIOD) $(SIM_VERILATOR_RUN_ARGS)'

OWN_CHECKS += fix-mutants

# tb/bench.mk compiles the copies that design.json names. Its include path names tb/ as well, so
# the copies' folder goes first.
$(BENCH_BINARY): $(TB_SRC)/applied
$(BENCH_BINARY): SIM_VERILATOR_CMD += -I$(TB_SRC)/tb
bench-four-state: $(TB_SRC)/applied
bench-four-state: SIM_CMD += -I$(TB_SRC)/tb

# A copy of the bank's Liberty with the specified power
KIT_DIR := $(BUILD)/kit
MACRO_LIB := $(KIT_DIR)/$(BANK_MACRO).lib
MACRO_LIB_SOURCE := $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(BANK_MACRO).lib

$(KIT_DIR)/$(BANK_MACRO).sha: FORCE
	$(call write_stamp,$(call hash_of,flow/macro_power_lib.py $(MACRO_LIB_SOURCE)))

$(MACRO_LIB): $(KIT_DIR)/$(BANK_MACRO).sha
	$(PYTHON) flow/macro_power_lib.py --source $(MACRO_LIB_SOURCE) --output $@

kit: $(MACRO_LIB)

# synthesis
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/acb.v

# functional constraints that synthesis reads; a grade names its own
SYNTH_SDC ?= constraints/acb_func.sdc

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call write_stamp,$(call hash_of,design.json $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk flow/macro_power_lib.py,$(LANES) $(SYNTH) $(SYNTH_WORDS)))

$(NETLIST): $(SYNTH_DIR)/inputs.sha | $(MACRO_LIB)
	SYNTH_SDC=$(SYNTH_SDC) $(SYNTH) $(SYNTH_WORDS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/summary.txt

synth: $(NETLIST)

# constraints against the netlist, before and after placement
early-synth: $(NETLIST)
	$(SIGNOFF) run signoff/acb.toml --early $(NETLIST) --out $(BUILD)/signoff/acb.early-synth -j $(THREADS)

early: place
	$(SIGNOFF) run signoff/acb.toml --early $(PLACED_DEF) --out $(BUILD)/signoff/acb.early -j $(THREADS)

# Releases 1.1 to 1.4: the layouts of 1.1 and of the grade side by side, then those of 1.2 and of
# the derivative, the hand-off views of all four, the whole sign-off of each,
# and the project's own checks, which run even where the command fails. The views come first, as
# sign-off compares the committed copies with them. Two sign-offs of four threads run side by side,
# 1.1's beside the grade's, then 1.2's beside the derivative's with the own checks.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := $(BUILD)/signoff-logs
signoff: kit bench-sources grade-sources r64-sources
	status=0; mkdir -p $(SIGNOFF_LOGS); \
	$(MAKE) -j2 final grade-final || status=1; \
	{ $(MAKE) eco-synth eco-final > $(SIGNOFF_LOGS)/eco.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/eco.status; } & \
	$(MAKE) r64-final || status=1; \
	wait; cat $(SIGNOFF_LOGS)/eco.log; test "$$(cat $(SIGNOFF_LOGS)/eco.status)" = 0 || status=1; \
	$(MAKE) -j4 handoff eco-handoff grade-handoff r64-handoff || status=1; \
	{ $(SIGNOFF) run signoff/acb.toml -j 4 $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/acb.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/acb.status; } & \
	$(SIGNOFF) run signoff/acb_1650.toml -j 4 $(SIGNOFF_FLAGS) || status=1; \
	wait; cat $(SIGNOFF_LOGS)/acb.log; test "$$(cat $(SIGNOFF_LOGS)/acb.status)" = 0 || status=1; \
	{ $(MAKE) -j2 -k route-gate $(OWN_CHECKS) $(GRADE_CHECKS) $(ECO_CHECKS) $(R64_CHECKS) \
	    > $(SIGNOFF_LOGS)/own_checks.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/own_checks.status; } & \
	{ $(SIGNOFF) run signoff/acb_r64.toml -j 4 $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/acb_r64.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/acb_r64.status; } & \
	$(SIGNOFF) run signoff/acb_eco1.toml -j 4 $(SIGNOFF_FLAGS) || status=1; \
	wait; cat $(SIGNOFF_LOGS)/acb_r64.log; test "$$(cat $(SIGNOFF_LOGS)/acb_r64.status)" = 0 || status=1; \
	cat $(SIGNOFF_LOGS)/own_checks.log; test "$$(cat $(SIGNOFF_LOGS)/own_checks.status)" = 0 || status=1; \
	exit $$status

# Continuous integration: the derivative's bench, flow to the routed layout and equivalence proof,
# beside the bench, lock and design checks of every release. The flows of 1.1, 1.2 and the grade
# run in make signoff.
.PHONY: ci-layout ci-checks
ci: tools-check
	$(MAKE) -j2 ci-layout ci-checks

ci-layout: eco-sources r64-sources
	$(MAKE) r64-route-gate
	$(MAKE) r64-equiv
	$(MAKE) r64-early r64-floorplan-check r64-slices-check

ci-checks: bench-sources eco-sources grade-sources r64-sources
	$(SIGNOFF) run signoff/acb_r64.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/acb_r64.ci -j 4
	$(SIGNOFF) run signoff/acb_1650.toml --only lock,design,bench --out $(BUILD)/signoff/acb_1650.ci -j 4
	$(SIGNOFF) run signoff/acb.toml --only lock,design,bench --out $(BUILD)/signoff/acb.ci -j 4
	$(SIGNOFF) run signoff/acb_eco1.toml --only lock,design,bench --out $(BUILD)/signoff/acb_eco1.ci -j 4
	$(MAKE) model model-faults

clean:
	rm -rf $(KIT_DIR) $(SYNTH_DIR)

# own checks that need the bank Liberty and the flow's folders
include tools/equiv.mk
include tools/xcheck.mk

# hand-off views, scan shift and threshold voltage share
include tools/handoff.mk
include tools/scan.mk

# revision 1.2
include eco/eco.mk

# release 1.3, the 1,650 MHz grade
include grade/grade.mk
include grade/checks.mk

# release 1.4, the 64-row derivative
include r64/r64.mk
