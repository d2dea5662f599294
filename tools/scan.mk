# Scan shift through every chain of the final layout netlist, in the simulator

SCAN_DIR := $(BUILD)/scan
SCAN_DATABASE ?= $(FINAL_DATABASE)
SCAN_RECORD ?= $(PNR_DIR)/scan_chains.txt
SCAN_SIM = $(SIM) --seed 1 --timescale 1ns/1ps --top acb_scan_tb

.PHONY: scan-sim
OWN_CHECKS += scan-sim

scan-sim: $(XCHECK_CELLS)
	@test -f "$(SCAN_DATABASE)" || { echo "scan-sim: no layout database $(SCAN_DATABASE)"; exit 1; }
	@echo "scan-sim: $(SCAN_DATABASE), chains of $(SCAN_RECORD)"
	@mkdir -p $(SCAN_DIR)

	@# each chain's length and inversion: every SDFHx1 inverts, the lockup latch and port buffer do not
	awk '$$1 == "chain" && $$3 == "flop" { flops[$$2]++ } \
	     $$1 == "chain" && $$3 == "length" { length_of[$$2] = $$4 } \
	     END { for (c = 0; c < 12; c++) print c, length_of[c] + 0, flops[c] % 2 }' $(SCAN_RECORD) > $(SCAN_DIR)/chains.txt
	@test $$(awk '$$2 > 0' $(SCAN_DIR)/chains.txt | wc -l) -eq 12 || { echo "scan-sim: $(SCAN_RECORD) lists no 12 chains"; exit 1; }

	$(call layout_netlist,$(SCAN_DATABASE),$(SCAN_DIR)/netlist.v)
	$(SCAN_SIM) -nospecify $(SCAN_DIR)/netlist.v $(XCHECK_CELLS) $(BANK_MODEL) tb/acb_scan_tb.sv \
	  +chains=$(SCAN_DIR)/chains.txt > $(SCAN_DIR)/sim.log 2>&1; \
	  status=$$?; \
	  grep -h "^SCAN\|ERROR\|FATAL" $(SCAN_DIR)/sim.log | head -n 30; \
	  test $$status -eq 0 && grep -qx "SCAN PASS" $(SCAN_DIR)/sim.log
