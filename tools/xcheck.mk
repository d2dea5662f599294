# Four-state simulation of the control outputs after reset, on the RTL and on the newest netlist

XCHECK_DIR := $(BUILD)/xcheck
XCHECK_BENCH := tb/acb_xcheck_tb.sv
XCHECK_SIM = $(SIM) --seed 1 --timescale 1ns/1ps --top acb_xcheck_tb
XCHECK_RTL_FILES ?= $(RTL_FILES)
XCHECK_DESIGN ?= $(NEWEST_DESIGN)

# The kit has Verilog models for its RVT cells only. Copies renamed for the LVT and SLVT cells
# stand beside them, and the guards around the kit's primitives keep each one defined once.
XCHECK_CELL_SOURCE := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XCHECK_CELLS := $(foreach vt,R L SL,$(XCHECK_DIR)/cells/asap7_$(vt).v)

$(XCHECK_DIR)/cells/asap7_%.v: $(wildcard $(XCHECK_CELL_SOURCE)/*.v)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(XCHECK_CELL_SOURCE)/asap7sc7p5t_*_RVT_TT_*.v \
	  $(XCHECK_CELL_SOURCE)/empty.v > $@

# Only an exit of 0 with the bench's own pass line passes.
define xcheck_verdict
status=$$?; \
grep -h "^XCHECK\|ERROR\|FATAL" $(1) | head -n 25; \
test $$status -eq 0 && grep -qx "XCHECK PASS" $(1)
endef

.PHONY: xcheck xcheck-netlist
OWN_CHECKS += xcheck xcheck-netlist

xcheck:
	@mkdir -p $(XCHECK_DIR)
	$(XCHECK_SIM) $(XCHECK_RTL_FILES) tb/kit_cells.sv $(BANK_MODEL) $(XCHECK_BENCH) \
	  > $(XCHECK_DIR)/rtl.log 2>&1; \
	  $(call xcheck_verdict,$(XCHECK_DIR)/rtl.log)

xcheck-netlist: $(XCHECK_CELLS)
	@test -f "$(XCHECK_DESIGN)" || { echo "xcheck-netlist: no netlist to simulate"; exit 1; }
	@echo "xcheck-netlist: $(XCHECK_DESIGN)"
	$(call layout_netlist,$(XCHECK_DESIGN),$(XCHECK_DIR)/netlist.v)
	$(XCHECK_SIM) -nospecify $(XCHECK_DIR)/netlist.v $(XCHECK_CELLS) $(BANK_MODEL) $(XCHECK_BENCH) \
	  > $(XCHECK_DIR)/netlist.log 2>&1; \
	  $(call xcheck_verdict,$(XCHECK_DIR)/netlist.log)
