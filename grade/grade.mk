# Release 1.3: the 1,650 MHz grade of the block, a drop-in for 1.1 with its outline, pins and pin order
#
# The grade's RTL is revision 1.2's patched RTL with the grade's own versions of a few files
# (grade/rtl) laid over it, composed under $(GRADE_DIR)/src. It is synthesized by the same script
# against the grade's constraints, and laid out by the same flow into a build folder of its own, by
# a second make with the grade's names for the flow's folders and files.

GRADE_DIR := $(BUILD)/g1650
GRADE_SRC := $(GRADE_DIR)/src
GRADE_JSON := grade/acb_1650.json
GRADE_FUNC_SDC := constraints/acb_1650_func.sdc
GRADE_FLOW_SDC := constraints/acb_1650_flow.sdc

# The design file names the composed copies under build/. They are read from BUILD instead, so
# that a build folder given on the command line synthesizes its own copies.
GRADE_RTL_FILES := $(patsubst build/%,$(BUILD)/%,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(GRADE_JSON)"))["files"]))'))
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

# the grade's sources
.PHONY: grade-sources

$(GRADE_SRC)/inputs.sha: $(ECO_SRC)/applied FORCE
	$(call write_stamp,$(call hash_of,$(ECO_SRC)/applied $(wildcard grade/rtl/*.sv)))

$(GRADE_SRC)/composed: $(GRADE_SRC)/inputs.sha
	rm -rf $(GRADE_SRC)/rtl
	cp -r $(ECO_SRC)/rtl $(GRADE_SRC)/
	cp grade/rtl/*.sv $(GRADE_SRC)/rtl/
	cp $< $@

grade-sources: $(GRADE_SRC)/composed

GRADE_STAGES := synth floorplan place place-timing cts route final final-corners route-gate \
  floorplan-check slices-check outputs-check layout-picture
.PHONY: $(GRADE_STAGES:%=grade-%)

$(GRADE_STAGES:%=grade-%): grade-%: kit grade-sources
	$(MAKE) $* $(GRADE_VARS)

# sign-off's early checks on the grade's placed layout
.PHONY: grade-early
grade-early: grade-place
	$(SIGNOFF) run signoff/acb_1650.toml --early $(GRADE_PNR_DIR)/2_3_place.def --out $(GRADE_DIR)/signoff/early -j $(THREADS)
