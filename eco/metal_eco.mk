# Metal-only ECO stage of revision 1.2 on release 1.1's routed layout
#
# The Makefile does not include this file; eco/eco.mk builds 1.2. The stage
# rewired spare cells of 1.1's final database for eco/eco1_changes.tcl, whose net names are those of
# 1.1's netlist at the commit that README.rst names. It needs the variables of eco/eco.mk.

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

# close-up of the rewired cells
.PHONY: eco-picture
eco-picture:
	$(PYTHON) flow/eco_picture.py --old $(PNR_DIR)/6_final.gds --new $(ECO_PNR_DIR)/6_final.gds \
	  --cells $(ECO_PNR_DIR)/eco_cells.txt --colors 64 --out runs/eco1.png
