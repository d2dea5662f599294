# Floorplan, placement, clock tree and routing of the accumulation buffer

PNR_DIR := $(BUILD)/pnr
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_SDC := constraints/acb_flow.sdc
FUNC_SDC := constraints/acb_func.sdc
PLACE_DENSITY := 0.65
PLACED_DEF := $(PNR_DIR)/2_3_place.def
ROUTED_DEF := $(PNR_DIR)/5_route.def

# Slow and fast corners of every threshold voltage that synthesis may pick. The bank has a
# typical view only, which serves at both corners.
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
kit_libs = $(foreach vt,LVT RVT SLVT, \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
PNR_LIB_FILES = $(call kit_libs,SS) $(MACRO_LIB)
PNR_FAST_LIB_FILES = $(call kit_libs,FF) $(MACRO_LIB)

# The kit's RVT delay cells, which the hold repair alone may take (runs/p40-16.rst)
HOLD_DELAY_CELLS ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(PNR_DIR) THREADS=$(THREADS) HOLD_DELAY_CELLS='$(HOLD_DELAY_CELLS)' \
  NETLIST=$(PNR_NETLIST) SDC_FILE=$(FLOW_SDC) LIB_FILES='$(PNR_LIB_FILES)' \
  FAST_LIB_FILES='$(PNR_FAST_LIB_FILES)' PLACE_DENSITY=$(PLACE_DENSITY) PNR_HOOKS=$(PNR_HOOKS) BANK_MACRO=$(BANK_MACRO)

FLOW_SETTINGS = $(PNR) $(PNR_STAGE) $(THREADS) $(PLACE_DENSITY) $(PNR_LIB_FILES) $(PNR_FAST_LIB_FILES) $(HOLD_DELAY_CELLS)$(if $(LAYOUT_SETTINGS), $(LAYOUT_SETTINGS))

# The netlist that the layout starts from: the release's own, or for a release built on another's
# layout (1.2), that one's.
PNR_NETLIST ?= $(NETLIST)

# Settings of a grade's layout, as NAME=value words for the stages' environment, and files that
# they name for the route stage; none for 1.1.
LAYOUT_SETTINGS ?=
ROUTE_HOLD_FILES ?=
FLOW_ENV += $(LAYOUT_SETTINGS)

FLOORPLAN_SCRIPTS := flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl \
  flow/pins.tcl flow/power.tcl flow/slices.tcl
PLACE_SCRIPTS := flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl

.PHONY: floorplan place cts route final final-corners route-gate place-timing placed-picture layout-picture floorplan-check slices-check \
  outputs-check

# The netlist and the bank's view are named by the including makefile, after this file.
.SECONDEXPANSION:

# Each stage reruns only when the hash of its inputs changes.
$(PNR_DIR)/floorplan.sha: FORCE | $$(PNR_NETLIST) $$(MACRO_LIB)
	$(call write_stamp,$(call hash_of,$(FLOORPLAN_SCRIPTS) $(PNR_NETLIST) $(FLOW_SDC) $(FUNC_SDC) $(MACRO_LIB) $(PNR_HOOKS) tools/pnr.mk,$(FLOW_SETTINGS)))

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/floorplan.sha | $$(PNR_NETLIST) $$(MACRO_LIB)
	@echo floorplan: $(PNR_DIR)/1_floorplan.log
	@$(FLOW_ENV) $(PNR_STAGE) -log $(PNR_DIR)/1_floorplan.log flow/floorplan.tcl > /dev/null

floorplan: $(PNR_DIR)/1_floorplan.odb

$(PNR_DIR)/place.sha: $(PNR_DIR)/floorplan.sha FORCE
	$(call write_stamp,$(call hash_of,$(PNR_DIR)/floorplan.sha $(PLACE_SCRIPTS),$(FLOW_SETTINGS)))

$(PNR_DIR)/2_3_place.odb: $(PNR_DIR)/place.sha $(PNR_DIR)/1_floorplan.odb
	@echo place: $(PNR_DIR)/2_place.log
	@$(FLOW_ENV) $(PNR_STAGE) -log $(PNR_DIR)/2_place.log flow/place.tcl > /dev/null

place: $(PNR_DIR)/2_3_place.odb

$(PNR_DIR)/cts.sha: $(PNR_DIR)/place.sha FORCE
	$(call write_stamp,$(call hash_of,$(PNR_DIR)/place.sha flow/setup.tcl flow/cts.tcl flow/scan_reorder.tcl flow/port_skew.tcl,$(FLOW_SETTINGS)))

$(PNR_DIR)/3_cts.odb: $(PNR_DIR)/cts.sha $(PNR_DIR)/2_3_place.odb
	@echo cts: $(PNR_DIR)/3_cts.log
	@$(FLOW_ENV) $(PNR_STAGE) -log $(PNR_DIR)/3_cts.log flow/cts.tcl > /dev/null

cts: $(PNR_DIR)/3_cts.odb

$(PNR_DIR)/route.sha: $(PNR_DIR)/cts.sha FORCE
	$(call write_stamp,$(call hash_of,$(PNR_DIR)/cts.sha flow/setup.tcl flow/route.tcl flow/output_buffers.tcl flow/port_skew.tcl flow/hold_launch.tcl flow/bank_hold.tcl $(ROUTE_HOLD_FILES),$(FLOW_SETTINGS)))

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/route.sha $(PNR_DIR)/3_cts.odb
	@echo route: $(PNR_DIR)/4_5_route.log
	@$(FLOW_ENV) $(PNR_STAGE) -log $(PNR_DIR)/4_5_route.log flow/route.tcl > /dev/null

route: $(PNR_DIR)/5_route.odb

# Fill, checks and extracted timing at both corners; the GDS follows from the final DEF.
$(PNR_DIR)/final.sha: $(PNR_DIR)/route.sha FORCE
	$(call write_stamp,$(call hash_of,$(PNR_DIR)/route.sha flow/setup.tcl flow/final.tcl flow/hold_buffers.tcl flow/vt_recover.tcl flow/bank_hold.tcl flow/port_skew.tcl,$(FLOW_SETTINGS)))

$(PNR_DIR)/6_final.odb: $(PNR_DIR)/final.sha $(PNR_DIR)/5_route.odb
	@echo final: $(PNR_DIR)/6_final.log
	@$(FLOW_ENV) $(PNR_STAGE) -log $(PNR_DIR)/6_final.log flow/final.tcl > /dev/null
	@cat $(PNR_DIR)/6_final_timing.txt

# Functional timing and port-register spread of the final layout at each sign-off corner, one
# corner a session
FINAL_CORNERS := SS TT FF

$(PNR_DIR)/6_final_%.txt: $(PNR_DIR)/6_final.odb flow/corner_report.tcl flow/port_skew.tcl flow/path_kinds.tcl $(FUNC_SDC)
	@$(FLOW_ENV) LIB_FILES='$(call kit_libs,$*) $(MACRO_LIB)' CORNER=$* FUNC_SDC=$(FUNC_SDC) \
	  $(PNR_STAGE) -log $(PNR_DIR)/6_final_$*.log flow/corner_report.tcl > /dev/null
	@grep -h 'wns\|port skew' $@

final-corners: $(FINAL_CORNERS:%=$(PNR_DIR)/6_final_%.txt)

FINAL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/$(BANK_MACRO).lef
FINAL_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The bank has no layout in the kit and stays an empty cell of its LEF's name.
$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.odb flow/merge_gds.py
	@echo gds: $(PNR_DIR)/6_final_gds.log
	@klayout -zz -r flow/merge_gds.py -rd design=$(PNR_DIR)/6_final.def -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs='$(abspath $(FINAL_LEFS))' \
	  -rd cells='$(FINAL_CELL_GDS)' -rd top=acb -rd allow_empty=$(BANK_MACRO) \
	  > $(PNR_DIR)/6_final_gds.log 2>&1 || { cat $(PNR_DIR)/6_final_gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(PNR_DIR)/6_final_gds.log

final: $(PNR_DIR)/6_final.gds final-corners

# CI gate on the final layout: router violations, slack at both corners, unrouted nets and
# supply connections, each failing unless signoff/pending lists it. With ROUTE_GATE_FUNCTIONAL the
# slack comes from the corner reports, timed a corner a session with the functional constraints as
# sign-off times, rather than from the flow's session, which carries the flow's own input margins.
ROUTE_GATE_FUNCTIONAL ?=
route-gate: final
	@$(FLOW_ENV) $(PNR_STAGE) -log $(PNR_DIR)/6_final_gate.log flow/route_gate.tcl > /dev/null \
	  || { tail -n 20 $(PNR_DIR)/6_final_gate.log; exit 1; }
	$(PYTHON) flow/route_gate.py $(PNR_DIR)/6_final_timing.txt $(PNR_DIR)/6_final_gate.txt \
	  $(if $(ROUTE_GATE_FUNCTIONAL),--slow $(PNR_DIR)/6_final_SS.txt --fast $(PNR_DIR)/6_final_FF.txt)

# Hold at the ends next to the ports, the flow's session against the figures of a sign-off timing
# run on the same layout (SIGNOFF_TIMING names its folder for the functional mode)
SIGNOFF_TIMING ?= $(BUILD)/signoff/acb.slack/timing/func

.PHONY: slack port-hold-gap port-setup-gap
slack: final
	$(SIGNOFF) run signoff/acb.toml --only slack --out $(BUILD)/signoff/acb.slack -j $(THREADS)

port-hold-gap: final
	@$(FLOW_ENV) HOLD_ENDS=$(PNR_DIR)/6_final_hold_ends.tsv $(PNR_STAGE) -log $(PNR_DIR)/6_final_hold_ends.log \
	  flow/port_hold_gap.tcl > /dev/null
	$(PYTHON) flow/port_hold_gap.py --flow $(PNR_DIR)/6_final_hold_ends.tsv --signoff $(SIGNOFF_TIMING) \
	  | tee $(PNR_DIR)/6_final_hold_gap.txt

port-setup-gap: final
	@$(FLOW_ENV) GAP_SIDE=max HOLD_ENDS=$(PNR_DIR)/6_final_setup_ends.tsv $(PNR_STAGE) \
	  -log $(PNR_DIR)/6_final_setup_ends.log flow/port_hold_gap.tcl > /dev/null
	$(PYTHON) flow/port_hold_gap.py --check setup --flow $(PNR_DIR)/6_final_setup_ends.tsv \
	  --signoff $(SIGNOFF_TIMING) | tee $(PNR_DIR)/6_final_setup_gap.txt

# Power at the workload by kind of cell, from a sign-off power run's report by instance
# (SIGNOFF_POWER names that run's power folder)
SIGNOFF_POWER ?= $(BUILD)/signoff/acb/power

.PHONY: power-split
power-split:
	$(PYTHON) flow/power_split.py $(SIGNOFF_POWER)/instances.tsv

# functional timing at the slow corner by kind of path, and the placed cell count
place-timing: $(PNR_DIR)/2_3_place_timing.txt

$(PNR_DIR)/2_3_place_timing.txt: $(PNR_DIR)/2_3_place.odb flow/timing_report.tcl flow/path_kinds.tcl $(FUNC_SDC)
	@echo timing: $@
	@$(FLOW_ENV) FUNC_SDC=$(FUNC_SDC) STAGE=2_3_place $(PNR_STAGE) -log $(PNR_DIR)/2_3_place_timing.log \
	  flow/timing_report.tcl > /dev/null
	@cat $@

# own checks of the placed design
floorplan-check: place
	$(PYTHON) flow/check_floorplan.py --floorplan $(PNR_DIR)/1_floorplan.def --placed $(PLACED_DEF) \
	  --lef-dir $(PLATFORM_DIR)/lef --scan-chains 12 --bank $(BANK_MACRO)$(if $(BOX_LIMIT), --box-limit $(BOX_LIMIT))

# The datapath registers are held to their sites on the routed layout.
slices-check: route
	$(PYTHON) flow/check_slices.py --sites $(PNR_DIR)/slices.sites --def $(ROUTED_DEF)

# Each output pin has a driver of its own on the final layout.
outputs-check: final
	$(PYTHON) flow/check_outputs.py --def $(PNR_DIR)/6_final.def

OWN_CHECKS += floorplan-check slices-check outputs-check

# Pictures come from OpenROAD's own viewer, which reads the DEF that each stage writes.
PICTURE := openroad -no_splash -exit

placed-picture: place
	PLATFORM_DIR=$(PLATFORM_DIR) BANK_MACRO=$(BANK_MACRO) PICTURE_DEF=$(PLACED_DEF) PICTURE_FILE=$(PNR_DIR)/placed_full.png PICTURE_WIDTH=1200 \
	  QT_QPA_PLATFORM=offscreen $(PICTURE) flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1
	convert $(PNR_DIR)/placed_full.png -resize 600x -colors 32 runs/placed.png

# The viewer leaves out cells that are small on screen, so the picture is drawn at twice its
# width and scaled down.
layout-picture: final
	PLATFORM_DIR=$(PLATFORM_DIR) BANK_MACRO=$(BANK_MACRO) PICTURE_DEF=$(PNR_DIR)/6_final.def PICTURE_FILE=$(PNR_DIR)/layout_full.png PICTURE_WIDTH=1200 \
	  QT_QPA_PLATFORM=offscreen $(PICTURE) flow/picture.tcl > $(PNR_DIR)/layout_picture.log 2>&1
	convert $(PNR_DIR)/layout_full.png -resize 600x -colors 32 runs/$(PICTURE_PREFIX)layout.png

-include flow/pictures.mk
