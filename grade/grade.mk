# Release 1.3: the 1,650 MHz grade of the block, a drop-in for 1.1 with its outline, pins and pin order
#
# The grade's RTL is a source tree of its own (grade/rtl), the function of revision 1.2. It is
# synthesized by the same script against the grade's constraints, and laid out by the same flow
# into a build folder of its own, by a second make with the grade's names for the flow's folders
# and files.

GRADE_DIR := $(BUILD)/g1650
GRADE_JSON := grade/acb_1650.json
GRADE_FUNC_SDC := constraints/acb_1650_func.sdc
GRADE_FLOW_SDC := constraints/acb_1650_flow.sdc
GRADE_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(GRADE_JSON)"))["files"]))')
GRADE_PNR_DIR := $(GRADE_DIR)/pnr
GRADE_NETLIST := $(GRADE_DIR)/synth/acb.v

# The grade's layout settings (specification, section "The 1,650 MHz grade"): 1.1's outline,
# repairs that may spend area on period, since the grade has room and a clock to win, and spare
# groups at the units where functional fixes land
GRADE_OUTLINE := 252.72 145.80 126.36 73.44
GRADE_SPARE_HUBS := u_csr u_layer.u_addrgen
GRADE_LAYOUT_SETTINGS := FLOORPLAN_OUTLINE='$(GRADE_OUTLINE)' REPAIR_AREA_PER_PERIOD=10 REPAIR_CLOSE_REACHABLE=1 \
  SPARE_HUBS='$(GRADE_SPARE_HUBS)' PORT_SKEW_SETUP_GUARD=5 ROUTE_HOLD_SDC=constraints/acb_1650_route_hold.sdc
GRADE_FLOW_SETTINGS = LAYOUT_SETTINGS="$(GRADE_LAYOUT_SETTINGS)" ROUTE_HOLD_FILES=constraints/acb_1650_route_hold.sdc

GRADE_VARS = SYNTH_DIR=$(GRADE_DIR)/synth NETLIST=$(GRADE_NETLIST) PNR_DIR=$(GRADE_PNR_DIR) \
  SYNTH_SDC=$(GRADE_FUNC_SDC) FUNC_SDC=$(GRADE_FUNC_SDC) FLOW_SDC=$(GRADE_FLOW_SDC) \
  RTL_FILES='$(GRADE_RTL_FILES)' HANDOFF_DIR=$(GRADE_DIR)/handoff ROUTE_GATE_FUNCTIONAL=1 $(GRADE_FLOW_SETTINGS)

GRADE_STAGES := synth floorplan place place-timing cts route final final-corners route-gate \
  floorplan-check slices-check layout-picture
.PHONY: $(GRADE_STAGES:%=grade-%)

$(GRADE_STAGES:%=grade-%): grade-%: kit
	$(MAKE) $* $(GRADE_VARS)

# sign-off's early checks on the grade's placed layout
.PHONY: grade-early
grade-early: grade-place
	$(SIGNOFF) run signoff/acb_1650.toml --early $(GRADE_PNR_DIR)/2_3_place.def --out $(GRADE_DIR)/signoff/early -j $(THREADS)
