# Hand-off views for the NPU top, and the threshold voltage share of the final netlist

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
FINAL_DATABASE ?= $(PNR_DIR)/6_final.odb
FINAL_DEF ?= $(FINAL_DATABASE:.odb=.def)
FINAL_GDS ?= $(FINAL_DATABASE:.odb=.gds)
HANDOFF_CORNERS := ss tt ff

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,acb.gds acb.lef acb.v acb.sdc placement.rst \
  $(foreach corner,$(HANDOFF_CORNERS),acb_$(corner).lib acb_$(corner).spef))

# The kit's libraries of one corner, and the bank's typical view, which stands in at every corner
corner_libs = $(call kit_libs,$(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))) $(MACRO_LIB)

HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(HANDOFF_WORK) THREADS=$(THREADS) \
  HANDOFF_DATABASE=$(FINAL_DATABASE) HANDOFF_SPEF=$(HANDOFF_WORK)/acb.spef

.PHONY: handoff vt-share

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/acb.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/acb.lef $(HANDOFF_DIR)/acb.v $(HANDOFF_WORK)/acb.spef &: $(FINAL_DATABASE) \
    flow/handoff_abstract.tcl
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: abstract, netlist and parasitics of $(FINAL_DATABASE)"
	@$(HANDOFF_ENV) HANDOFF_LEF=$(HANDOFF_DIR)/acb.lef HANDOFF_NETLIST=$(HANDOFF_DIR)/acb.v \
	  $(PNR) -log $(HANDOFF_WORK)/abstract.log flow/handoff_abstract.tcl > /dev/null

# The kit has one set of extraction rules, so every corner gets the same parasitics.
$(HANDOFF_DIR)/acb_%.spef: $(HANDOFF_WORK)/acb.spef
	cp $< $@

# The top times the block from these models, so they leave out the driving cell of the constraints:
# the model generator would add its delay to every arc. Each corner is written in a session of its
# own, since with several corners loaded every model takes the slow clock-to-output delay.
$(HANDOFF_WORK)/views.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	sed '/^\s*set_driving_cell/d' $< > $@

$(HANDOFF_DIR)/acb_%.lib: $(HANDOFF_WORK)/acb.spef $(HANDOFF_WORK)/views.sdc flow/handoff_views.tcl $(MACRO_LIB)
	@echo "handoff: $* timing model, $(HANDOFF_WORK)/views_$*.log"
	@$(HANDOFF_ENV) LIB_FILES='$(call corner_libs,$*)' SDC_FILE=$(HANDOFF_WORK)/views.sdc \
	  HANDOFF_CORNER=$* HANDOFF_MODEL=$@ \
	  $(PNR) -log $(HANDOFF_WORK)/views_$*.log flow/handoff_views.tcl > /dev/null

# functional constraints at the slow corner, resolved for the top
$(HANDOFF_DIR)/acb.sdc: $(HANDOFF_WORK)/acb.spef $(FUNC_SDC) flow/handoff_views.tcl $(MACRO_LIB)
	@echo "handoff: constraints, $(HANDOFF_WORK)/constraints.log"
	@$(HANDOFF_ENV) LIB_FILES='$(call corner_libs,ss)' SDC_FILE=$(FUNC_SDC) HANDOFF_SDC=$@ \
	  $(PNR) -log $(HANDOFF_WORK)/constraints.log flow/handoff_views.tcl > /dev/null

# The note names its run by the checkout's commit. doc/placement.rst is a copy made on request.
HANDOFF_RUN ?= $(shell git describe --always --dirty 2>/dev/null || echo unknown)

$(HANDOFF_DIR)/placement.rst: $(FINAL_DEF) flow/placement_note.py flow/defread.py
	@mkdir -p $(@D)
	$(PYTHON) flow/placement_note.py --def $< --bank-lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	  --run '$(HANDOFF_RUN)' --output $@

doc/placement.rst: $(HANDOFF_DIR)/placement.rst
	cp $< $@

# SLVT share, against the specification's cap of 25% of the standard cells
VT_CAP_PERCENT ?= 25
OWN_CHECKS += vt-share

vt-share: $(HANDOFF_DIR)/acb.v
	$(PYTHON) flow/vt_share.py --netlist $< --macros fakeregfile_128x64 --cap-percent $(VT_CAP_PERCENT)
