# Release 1.4: the 64-row derivative, a block of its own for the NPU's smaller variant
#
# Its RTL and testbench are patches on revision 1.2's patched copies, applied under $(R64_DIR)/src.
# Synthesis, the flow and the own checks are 1.1's, run by a second make with the derivative's
# bank, folders and layout settings.

R64_DIR := $(BUILD)/r64
R64_SRC := $(R64_DIR)/src
R64_JSON := r64/acb_r64.json
R64_PATCHES := r64/rtl.patch r64/tb.patch
R64_BANK := fakeregfile_64x64
R64_BANK_MODEL := r64/fakeregfile_64x64.sv
R64_JSON_FIELD = $(PYTHON) -c 'import json, sys; d = json.load(open("$(R64_JSON)")); print(eval(sys.argv[1]))'
R64_RTL_FILES := $(patsubst build/%,$(BUILD)/%,$(shell $(R64_JSON_FIELD) '" ".join(d["files"])'))
R64_TB_FILES := $(patsubst build/%,$(BUILD)/%,$(shell $(R64_JSON_FIELD) '" ".join(d["bench"]["files"])'))
R64_PERIOD := $(shell $(R64_JSON_FIELD) 'd["clocks"][0]["period_ns"]')
R64_PNR_DIR := $(R64_DIR)/pnr
R64_NETLIST := $(R64_DIR)/synth/acb.v
R64_DATABASE := $(R64_PNR_DIR)/6_final.odb

# patched copies of 1.2's RTL and testbench
.PHONY: r64-sources

$(R64_SRC)/inputs.sha: $(ECO_SRC)/applied FORCE
	$(call write_stamp,$(call hash_of,$(ECO_SRC)/applied $(R64_PATCHES)))

$(R64_SRC)/applied: $(R64_SRC)/inputs.sha
	rm -rf $(R64_SRC)/rtl $(R64_SRC)/tb
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(R64_SRC)/
	for p in $(R64_PATCHES); do patch -s -d $(R64_SRC) -p1 < $$p || exit 1; done
	cp $< $@

r64-sources: $(R64_SRC)/applied

# Layout settings (specification, section "The 64-row derivative"): the outline derived from the
# first synthesis and frozen, banks on three M6 pitches, the five slice stages split over both pin
# groups, and spare groups at the CSR block and the address generator besides the grid
R64_OUTLINE := 245.16 141.48 123.12 71.28
R64_SLICE_COLUMNS := read rdata_out 0 ingress rdata_out 1 result wdata_in 0 s6 wdata_in 1 s7 wdata_in 2
R64_LAYOUT_SETTINGS := FLOORPLAN_OUTLINE='$(R64_OUTLINE)' BANK_PITCH=32.4 BANK_FEED=3.2 \
  SLICE_COLUMNS='$(R64_SLICE_COLUMNS)' SPARE_HUBS='u_csr u_layer.u_addrgen'
R64_BOX_LIMIT := 35100

R64_VARS = BANK_MACRO=$(R64_BANK) BANK_MODEL=$(R64_BANK_MODEL) SYNTH_DIR=$(R64_DIR)/synth \
  NETLIST=$(R64_NETLIST) PNR_DIR=$(R64_PNR_DIR) RTL_FILES='$(R64_RTL_FILES)' HANDOFF_DIR=$(R64_DIR)/handoff \
  BOX_LIMIT=$(R64_BOX_LIMIT) LAYOUT_SETTINGS="$(R64_LAYOUT_SETTINGS)"

R64_STAGES := synth floorplan place place-timing cts route final final-corners route-gate \
  floorplan-check slices-check outputs-check layout-picture
.PHONY: $(R64_STAGES:%=r64-%)

$(R64_STAGES:%=r64-%): r64-%: r64-sources
	$(MAKE) $* $(R64_VARS)

# pictures of the derivative's layout, beside those of the other releases
.PHONY: r64-pictures
r64-pictures: r64-final
	$(MAKE) unit-picture congestion-picture layout-picture $(R64_VARS) PICTURE_DIR=$(R64_DIR)/pictures \
	  PICTURE_PREFIX=r64_

# sign-off's early checks on the derivative's placed layout
.PHONY: r64-early
r64-early: r64-place
	$(SIGNOFF) run signoff/acb_r64.toml --early $(R64_PNR_DIR)/2_3_place.def --out $(R64_DIR)/signoff/early -j $(THREADS)

# testbench: every plusargs entry of the derivative's design file
R64_BENCH := $(R64_DIR)/bench
R64_BENCH_SOURCES := tb/kit_cells.sv $(R64_BANK_MODEL) $(R64_RTL_FILES) $(R64_TB_FILES)

.PHONY: r64-bench

$(R64_BENCH)/plusargs.txt: $(R64_JSON)
	mkdir -p $(R64_BENCH)
	$(R64_JSON_FIELD) '"\n".join(d["bench"]["plusargs"])' > $@

$(R64_BENCH)/obj/Vacb_tb: $(R64_SRC)/applied $(R64_BANK_MODEL) $(R64_JSON)
	mkdir -p $(R64_BENCH)
	$(SIM_VERILATOR_CMD) --top-module acb_tb -I$(R64_SRC)/tb --Mdir $(R64_BENCH)/obj $(R64_BENCH_SOURCES) \
		> $(R64_BENCH)/build.log 2>&1 || (tail -n 30 $(R64_BENCH)/build.log; exit 1)

r64-bench: $(R64_BENCH)/obj/Vacb_tb $(R64_BENCH)/plusargs.txt
	@status=0; \
	while read -r args; do \
		log=$(R64_BENCH)/$$(echo $$args | tr -d '+' | tr ' =' ',_').log; \
		$(R64_BENCH)/obj/Vacb_tb $$args +period_ns=$(R64_PERIOD) $(SIM_VERILATOR_RUN_ARGS) > $$log 2>&1; \
		if $(BENCH_CHECK); then echo "PASS $$args"; \
		else echo "FAIL $$args ($$log)"; grep -m 5 'BENCH FAIL' $$log; status=1; fi; \
	done < $(R64_BENCH)/plusargs.txt; \
	exit $$status

# hand-off views
R64_HANDOFF := $(R64_VARS) FINAL_DATABASE=$(R64_DATABASE) HANDOFF_REVISION=1.4

.PHONY: r64-handoff r64-handoff-copies

r64-handoff: r64-final
	$(MAKE) handoff $(R64_HANDOFF)

# The netlist, parasitics, GDS and resolved constraints stay in the build folder.
r64-handoff-copies: r64-handoff
	mkdir -p handoff/1.4
	cd $(R64_DIR)/handoff && cp $(HANDOFF_COPIES) $(CURDIR)/handoff/1.4/

# checks of the derivative's layout
.PHONY: r64-equiv r64-xcheck r64-scan-sim r64-views-check r64-vt-share r64-outline-test r64-checks

r64-equiv: r64-final
	$(MAKE) equiv $(R64_VARS) EQUIV_DESIGN=$(R64_DATABASE) EQUIV_DIR=$(R64_DIR)/equiv

r64-xcheck: r64-final
	$(MAKE) xcheck xcheck-netlist $(R64_VARS) XCHECK_RTL_FILES='$(R64_RTL_FILES)' XCHECK_DESIGN=$(R64_DATABASE) \
	  XCHECK_BENCH=$(R64_SRC)/tb/acb_xcheck_tb.sv XCHECK_DIR=$(R64_DIR)/xcheck

r64-scan-sim: r64-final
	$(MAKE) scan-sim $(R64_VARS) SCAN_DATABASE=$(R64_DATABASE) SCAN_RECORD=$(R64_PNR_DIR)/scan_chains.txt \
	  SCAN_DIR=$(R64_DIR)/scan XCHECK_DIR=$(R64_DIR)/xcheck

r64-views-check: r64-handoff
	$(MAKE) views-check views-check-fails $(R64_HANDOFF)

r64-outline-test: r64-handoff
	$(MAKE) outline-test outline-test-fails $(R64_HANDOFF) BLOCK_OUTLINE=$(R64_PNR_DIR)/outline.txt

r64-vt-share: r64-handoff
	$(MAKE) vt-share $(R64_HANDOFF)

R64_CHECKS := r64-bench r64-equiv r64-xcheck r64-scan-sim r64-views-check r64-vt-share r64-outline-test \
  r64-floorplan-check r64-slices-check r64-outputs-check r64-mutants

r64-checks:
	$(MAKE) -k $(R64_CHECKS)

# Mutants of the derivative's changed RTL lines: on each, some run of the bench must fail.
.PHONY: r64-mutants
r64-mutants: SIM_THREADS := 4
r64-mutants: $(R64_SRC)/applied $(R64_BENCH)/plusargs.txt
	$(PYTHON) tests/r64_mutants.py --sources-dir $(R64_SRC) --design $(R64_JSON) \
	  --plusargs-file $(R64_BENCH)/plusargs.txt --models tb/kit_cells.sv $(R64_BANK_MODEL) \
	  --work $(R64_DIR)/mutants --jobs $(SIM_THREADS) --verilator-cmd '$(SIM_VERILATOR_CMD)' \
	  --run-args '+period_ns=$(R64_PERIOD) $(SIM_VERILATOR_RUN_ARGS)'
