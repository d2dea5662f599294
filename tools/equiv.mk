# Equivalence of the flow's newest netlist with the RTL

EQUIV_DIR := $(BUILD)/equiv
EQUIV_RUN := $(EQUIV_DIR)/run
EQUIV_WALL_S := 1200

# Slow corner of every threshold voltage that synthesis or repair may pick, and the bank macro
EQUIV_KIT_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIB_FILES = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(EQUIV_KIT_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) $(MACRO_LIB)

# The newest of the synthesized netlist and the layout stages' databases and netlists
DESIGN_CANDIDATES = $(NETLIST) $(if $(PNR_DIR),$(wildcard $(PNR_DIR)/*.odb $(PNR_DIR)/*.v))
NEWEST_DESIGN = $(firstword $(shell ls -t $(DESIGN_CANDIDATES) 2>/dev/null))

# layout_netlist(design, netlist): a database is written out as Verilog, a netlist is taken as it is.
define layout_netlist
$(if $(filter %.odb,$(1)), \
  LAYOUT_DATABASE=$(1) LAYOUT_NETLIST=$(2) $(PNR) tools/layout_netlist.tcl > $(2).log 2>&1 \
    || { cat $(2).log; exit 1; }, \
  cp $(1) $(2))
endef

EQUIV_DESIGN ?= $(NEWEST_DESIGN)

# Layout netlists carry the scan chains, which are compared only in the functional mode.
EQUIV_SCAN ?= $(if $(filter-out $(NETLIST),$(EQUIV_DESIGN)),yes)
EQUIV_SCAN_WORDS = $(if $(EQUIV_SCAN),--remove-output scan_out --constant scan_en=0)

.PHONY: equiv

equiv: $(MACRO_LIB)
	@test -f "$(EQUIV_DESIGN)" || { echo "equiv: no netlist to prove"; exit 1; }
	@echo "equiv: $(EQUIV_DESIGN)$(if $(EQUIV_SCAN), (scan_en held at 0, scan_out left out))"
	rm -rf $(EQUIV_RUN)
	mkdir -p $(EQUIV_RUN)/in
	$(call layout_netlist,$(EQUIV_DESIGN),$(EQUIV_RUN)/netlist.v)

	$(EQUIV_REFERENCE) --top acb -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIB_FILES)) \
	  $(if $(EQUIV_SCAN),--remove-port scan_out) --findings $(EQUIV_RUN)/in/ref.findings \
	  -o $(EQUIV_RUN)/in/ref.v $(RTL_FILES) > $(EQUIV_RUN)/reference.log 2>&1 \
	  || { cat $(EQUIV_RUN)/reference.log; exit 1; }

	$(PYTHON) tools/equiv_inputs.py --netlist $(EQUIV_RUN)/netlist.v --template tools/equiv_job.yaml \
	  --out $(EQUIV_RUN) $(EQUIV_SCAN_WORDS) --liberty $(EQUIV_LIB_FILES) --hints $(SYNTH_DIR)/stages \
	  --threads $(THREADS) --wall $(EQUIV_WALL_S)

	@# The checker refuses a path through a link, so it runs in the resolved folder.
	run=$$(realpath $(EQUIV_RUN)); \
	  cd $$run && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; \
	  grep -h "Verdict:" $$run/eqcheck.out || tail -n 20 $$run/eqcheck.out; \
	  test $$status -eq 0 && grep -q "Verdict: EQUIVALENT (exit 0)" $$run/eqcheck.out
