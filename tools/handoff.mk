# Hand-off views for the NPU top, and the threshold voltage share of the final netlist

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
FINAL_DATABASE ?= $(PNR_DIR)/6_final.odb
FINAL_DEF ?= $(FINAL_DATABASE:.odb=.def)
FINAL_GDS ?= $(FINAL_DATABASE:.odb=.gds)
HANDOFF_CORNERS := ss tt ff

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,acb.gds acb.lef acb_overlap.lef acb_keepout.tcl acb.v acb.sdc placement.rst \
  $(foreach corner,$(HANDOFF_CORNERS),acb_$(corner).lib acb_$(corner).spef))

# The kit's libraries of one corner, and the bank's typical view, which stands in at every corner
upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
corner_libs = $(call kit_libs,$(call upper,$(1))) $(MACRO_LIB)

HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(HANDOFF_WORK) THREADS=$(THREADS) \
  HANDOFF_DATABASE=$(FINAL_DATABASE) HANDOFF_SPEF=$(HANDOFF_WORK)/acb.spef

.PHONY: handoff vt-share

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/acb.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

# The abstract draws the L as an OVERLAP shape, on a layer that acb_overlap.lef adds to the kit's,
# and acb_keepout.tcl gives the top's placer the L as placement blockages.
$(HANDOFF_DIR)/acb.lef $(HANDOFF_DIR)/acb_overlap.lef $(HANDOFF_DIR)/acb_keepout.tcl $(HANDOFF_DIR)/acb.v &: \
    $(FINAL_DATABASE) flow/handoff_abstract.tcl
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: abstract and netlist of $(FINAL_DATABASE)"
	@$(HANDOFF_ENV) HANDOFF_LEF=$(HANDOFF_DIR)/acb.lef HANDOFF_OVERLAP=$(HANDOFF_DIR)/acb_overlap.lef \
	  HANDOFF_KEEPOUT=$(HANDOFF_DIR)/acb_keepout.tcl HANDOFF_NETLIST=$(HANDOFF_DIR)/acb.v \
	  $(PNR) -log $(HANDOFF_WORK)/abstract.log flow/handoff_abstract.tcl > /dev/null

# Timing views and parasitics
#
# The parasitics come from OpenROAD, extracted from the final DEF with the same rules, via
# resistances and extraction corner as sign-off's, so they equal sign-off's own. The kit has one set
# of extraction rules, so every corner gets the same parasitics. Their *DATE line is left empty.
VIEWS_STA := openroad -threads $(THREADS) -no_splash -exit
VIEWS_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) LEF_FILES='$(FINAL_LEFS)' HANDOFF_DEF=$(FINAL_DEF) \
  HANDOFF_SPEF=$(HANDOFF_WORK)/acb.spef

# session of a timer: $(1) command, $(2) script, $(3) log
views_session = $(1) $(2) > $(3) 2>&1 || { tail -n 5 $(3); exit 1; }

$(HANDOFF_WORK)/acb.spef: $(FINAL_DEF) flow/views_extract.tcl
	@mkdir -p $(@D)
	@echo "handoff: parasitics of $(FINAL_DEF), $(HANDOFF_WORK)/extract.log"
	@$(VIEWS_ENV) $(call views_session,$(VIEWS_STA),flow/views_extract.tcl,$(HANDOFF_WORK)/extract.log)
	@# the writer's *DATE line holds the time of the run; the hand-off's parasitics hold none, so that
	@# the same layout gives the same file
	@grep -q '^\*DATE ' $@ || { echo "handoff: $@ has no *DATE line"; exit 1; }
	@sed -i 's/^\*DATE .*/*DATE ""/' $@

$(HANDOFF_DIR)/acb_%.spef: $(HANDOFF_WORK)/acb.spef
	cp $< $@

# The router writes a model of each corner in a session of its own, since with several corners
# loaded every model takes the slow clock-to-output delays. Its constraints leave out the driving
# cell, whose delay a model generator may add to every arc.
$(HANDOFF_WORK)/views.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	sed '/^\s*set_driving_cell/d' $< > $@

$(HANDOFF_WORK)/router_%.lib: $(HANDOFF_WORK)/acb.spef $(HANDOFF_WORK)/views.sdc flow/handoff_views.tcl $(MACRO_LIB)
	@echo "handoff: $* timing model of the router, $(HANDOFF_WORK)/views_$*.log"
	@$(HANDOFF_ENV) LIB_FILES='$(call corner_libs,$*)' SDC_FILE=$(HANDOFF_WORK)/views.sdc \
	  HANDOFF_CORNER=$* HANDOFF_MODEL=$@ \
	  $(PNR) -log $(HANDOFF_WORK)/views_$*.log flow/handoff_views.tcl > /dev/null

# the constraints that the views were written from, resolved at the slow corner
$(HANDOFF_DIR)/acb.sdc: $(HANDOFF_WORK)/acb.spef $(HANDOFF_WORK)/views.sdc flow/handoff_views.tcl $(MACRO_LIB)
	@echo "handoff: constraints, $(HANDOFF_WORK)/constraints.log"
	@$(HANDOFF_ENV) LIB_FILES='$(call corner_libs,ss)' SDC_FILE=$(HANDOFF_WORK)/views.sdc HANDOFF_SDC=$@ \
	  $(PNR) -log $(HANDOFF_WORK)/constraints.log flow/handoff_views.tcl > /dev/null

# The small top
#
# A BUFx4_ASAP7_75t_L on every input and clock pin and 4 fF on every output, the boundary that the
# block's constraints give. OpenSTA times it with the block as a view, or as the final netlist with
# its parasitics moved under the instance and each port's wire joined to the top's net.
VIEWS_TOP_DIR := $(HANDOFF_WORK)/top
VIEWS_TOP_SDC := constraints/acb_views_top.sdc
TOP_STA := sta -threads $(THREADS) -no_splash -exit
TOP_ENV = THREADS=$(THREADS) TOP_NETLIST=$(VIEWS_TOP_DIR)/acb_views_top.v TOP_SDC=$(VIEWS_TOP_SDC) \
  BLOCK_NETLIST=$(HANDOFF_DIR)/acb.v TOP_SPEF=$(VIEWS_TOP_DIR)/acb_views_top.spef BLOCK_SPEF=$(HANDOFF_WORK)/acb.spef
TOP_INPUTS := $(VIEWS_TOP_DIR)/acb_views_top.v $(VIEWS_TOP_SDC) flow/views_top.tcl $(MACRO_LIB)

# top session: $(1) corner, $(2) script, $(3) figures, $(4) log, $(5) more variables
top_session = $(TOP_ENV) LIB_FILES='$(call corner_libs,$(1))' CORNER=$(1) FIGURES_FILE=$(3) $(5) \
  $(call views_session,$(TOP_STA),$(2),$(4))

$(VIEWS_TOP_DIR)/acb_views_top.v: $(HANDOFF_DIR)/acb.v flow/views_top.py
	@mkdir -p $(@D)
	$(PYTHON) flow/views_top.py --netlist $< --output $@

$(VIEWS_TOP_DIR)/acb_views_top.spef: $(HANDOFF_WORK)/acb.spef flow/views_top_spef.py
	@mkdir -p $(@D)
	$(PYTHON) flow/views_top_spef.py --spef $< --output $@

# the layout flat in the top
$(VIEWS_TOP_DIR)/layout_%.tsv: $(TOP_INPUTS) $(VIEWS_TOP_DIR)/acb_views_top.spef $(HANDOFF_DIR)/acb.v
	@echo "views: $* timing of the layout in the top, $(VIEWS_TOP_DIR)/layout_$*.log"
	@$(call top_session,$*,flow/views_top.tcl,$@,$(VIEWS_TOP_DIR)/layout_$*.log,BLOCK=layout)

# the router's model in the top, and the arrival and slew that the top's driver gives each pin
$(VIEWS_TOP_DIR)/router_%.tsv $(VIEWS_TOP_DIR)/pins_%.tsv &: $(HANDOFF_WORK)/router_%.lib $(TOP_INPUTS)
	@echo "views: $* timing of the router's model in the top, $(VIEWS_TOP_DIR)/router_$*.log"
	@$(call top_session,$*,flow/views_top.tcl,$(VIEWS_TOP_DIR)/router_$*.tsv,$(VIEWS_TOP_DIR)/router_$*.log,\
	  BLOCK=view VIEW_LIB=$< PINS_FILE=$(VIEWS_TOP_DIR)/pins_$*.tsv)

# the layout alone from ideal ramps at its pins, as the model writer sees it
$(VIEWS_TOP_DIR)/ramp_%.tsv: $(VIEWS_TOP_DIR)/pins_%.tsv $(VIEWS_TOP_SDC) flow/views_ramp.tcl $(HANDOFF_DIR)/acb.v \
    $(HANDOFF_WORK)/acb.spef $(MACRO_LIB)
	@echo "views: $* timing of the layout from ideal ramps, $(VIEWS_TOP_DIR)/ramp_$*.log"
	@$(call top_session,$*,flow/views_ramp.tcl,$@,$(VIEWS_TOP_DIR)/ramp_$*.log,PINS_FILE=$<)

# every step's figures stay for the record
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/router_$(corner).lib \
  $(addprefix $(VIEWS_TOP_DIR)/,router_$(corner).tsv pins_$(corner).tsv ramp_$(corner).tsv layout_$(corner).tsv))

# The view: the router's model with the boundary terms that its writer leaves out
$(HANDOFF_DIR)/acb_%.lib: $(HANDOFF_WORK)/router_%.lib $(VIEWS_TOP_DIR)/router_%.tsv $(VIEWS_TOP_DIR)/ramp_%.tsv \
    $(VIEWS_TOP_DIR)/layout_%.tsv $(VIEWS_TOP_SDC) flow/views_boundary.py flow/views_common.py
	@$(PYTHON) flow/views_boundary.py --view $< --view-figures $(VIEWS_TOP_DIR)/router_$*.tsv \
	  --ramp-figures $(VIEWS_TOP_DIR)/ramp_$*.tsv --layout-figures $(VIEWS_TOP_DIR)/layout_$*.tsv \
	  --sdc $(VIEWS_TOP_SDC) --output $@ | tee $(VIEWS_TOP_DIR)/boundary_$*.txt

# The note names its revision, and its layout by the DEF's checksum, which stays the same from one
# checkout to the next, so the committed copy can equal the built one.
HANDOFF_REVISION ?= 1.1
HANDOFF_RUN ?= layout sha256 $(shell sha256sum $(FINAL_DEF) | cut -c1-16)

$(HANDOFF_DIR)/placement.rst: $(FINAL_DEF) flow/placement_note.py flow/defread.py
	@mkdir -p $(@D)
	$(PYTHON) flow/placement_note.py --def $< --bank-lef $(PLATFORM_DIR)/lef/$(BANK_MACRO).lef \
	  --revision '$(HANDOFF_REVISION)' --run '$(HANDOFF_RUN)' --output $@

# Committed copies of the text views, which sign-off compares with the built ones
HANDOFF_COPIES := acb.lef acb_overlap.lef acb_keepout.tcl acb_ss.lib acb_tt.lib acb_ff.lib placement.rst
.PHONY: handoff-copies release-record

handoff-copies: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COPIES))
	cp $^ handoff/

# size and checksum of every view, as a table for the release record
release-record: $(HANDOFF_VIEWS)
	@$(PYTHON) flow/release_record.py $(HANDOFF_VIEWS)

# Timing views against the layout
#
# Each corner's view is timed in the small top and compared with the layout timed flat in the same
# top: same drivers, loads, constraints and timer. A figure passes within 3 ps and each kind of
# figure within 1.5 ps on its median. The boundary terms make the views agree at the specified
# boundary by construction, so that pass holds the written files to it, each in its own corner. A
# second pass loads every output with 12 fF, which the boundary terms never saw: there the output
# tables and the offsets' carry to another load are compared too.
OWN_CHECKS += views-check views-check-fails
.PHONY: views-check views-check-fails
VIEWS_LOAD := 12
VIEWS_LOAD_SDC := $(VIEWS_TOP_DIR)/load$(VIEWS_LOAD)/acb_views_top.sdc

$(VIEWS_TOP_DIR)/view_%.tsv: $(HANDOFF_DIR)/acb_%.lib $(TOP_INPUTS)
	@echo "views-check: $* timing of the view in the top, $(VIEWS_TOP_DIR)/view_$*.log"
	@$(call top_session,$*,flow/views_top.tcl,$@,$(VIEWS_TOP_DIR)/view_$*.log,BLOCK=view VIEW_LIB=$<)

$(VIEWS_LOAD_SDC): $(VIEWS_TOP_SDC)
	@mkdir -p $(@D)
	sed 's/^set_load 4 /set_load $(VIEWS_LOAD) /' $< > $@
	@grep -q '^set_load $(VIEWS_LOAD) ' $@ || { echo "views-check: no load of $(VIEWS_LOAD) fF in $@"; rm $@; exit 1; }

$(VIEWS_TOP_DIR)/load$(VIEWS_LOAD)/view_%.tsv: $(HANDOFF_DIR)/acb_%.lib $(TOP_INPUTS) $(VIEWS_LOAD_SDC)
	@echo "views-check: $* timing of the view in the top with $(VIEWS_LOAD) fF, $(@D)/view_$*.log"
	@$(call top_session,$*,flow/views_top.tcl,$@,$(@D)/view_$*.log,BLOCK=view VIEW_LIB=$< TOP_SDC=$(VIEWS_LOAD_SDC))

$(VIEWS_TOP_DIR)/load$(VIEWS_LOAD)/layout_%.tsv: $(TOP_INPUTS) $(VIEWS_TOP_DIR)/acb_views_top.spef $(VIEWS_LOAD_SDC)
	@echo "views-check: $* timing of the layout in the top with $(VIEWS_LOAD) fF, $(@D)/layout_$*.log"
	@$(call top_session,$*,flow/views_top.tcl,$@,$(@D)/layout_$*.log,BLOCK=layout TOP_SDC=$(VIEWS_LOAD_SDC))

# Passes with a BUFx2 and a BUFx12 on every input and clock pin in place of the BUFx4, which the
# boundary terms never saw either: the view must follow the layout within the same bounds.
VIEWS_CHECK_DRIVERS := BUFx2_ASAP7_75t_L BUFx12_ASAP7_75t_L

$(VIEWS_TOP_DIR)/driver_%/acb_views_top.v: $(HANDOFF_DIR)/acb.v flow/views_top.py
	@mkdir -p $(@D)
	$(PYTHON) flow/views_top.py --netlist $< --driver $* --output $@ > /dev/null

define views_driver_pass
$(VIEWS_TOP_DIR)/driver_$(1)/view_%.tsv: $(HANDOFF_DIR)/acb_%.lib $(VIEWS_TOP_DIR)/driver_$(1)/acb_views_top.v $(TOP_INPUTS)
	@echo "views-check: $$* timing of the view in the top with $(1), $$(@D)/view_$$*.log"
	@$$(call top_session,$$*,flow/views_top.tcl,$$@,$$(@D)/view_$$*.log,\
	  BLOCK=view VIEW_LIB=$$< TOP_NETLIST=$$(@D)/acb_views_top.v)

$(VIEWS_TOP_DIR)/driver_$(1)/layout_%.tsv: $(VIEWS_TOP_DIR)/driver_$(1)/acb_views_top.v $(TOP_INPUTS) \
    $(VIEWS_TOP_DIR)/acb_views_top.spef
	@echo "views-check: $$* timing of the layout in the top with $(1), $$(@D)/layout_$$*.log"
	@$$(call top_session,$$*,flow/views_top.tcl,$$@,$$(@D)/layout_$$*.log,\
	  BLOCK=layout TOP_NETLIST=$$(@D)/acb_views_top.v)
endef
$(foreach driver,$(VIEWS_CHECK_DRIVERS),$(eval $(call views_driver_pass,$(driver))))

# check of one view: $(1) view, $(2) its figures, $(3) the layout's figures, $(4) constraints
check_view = $(PYTHON) flow/check_views.py --view $(1) --view-figures $(2) --layout-figures $(3) --sdc $(4)

views-check: $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(VIEWS_TOP_DIR)/,view_$(corner).tsv layout_$(corner).tsv \
    load$(VIEWS_LOAD)/view_$(corner).tsv load$(VIEWS_LOAD)/layout_$(corner).tsv \
    $(foreach driver,$(VIEWS_CHECK_DRIVERS),driver_$(driver)/view_$(corner).tsv driver_$(driver)/layout_$(corner).tsv))) \
    flow/check_views.py flow/views_common.py
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	  $(call check_view,$(HANDOFF_DIR)/acb_$$corner.lib,$(VIEWS_TOP_DIR)/view_$$corner.tsv,\
	    $(VIEWS_TOP_DIR)/layout_$$corner.tsv,$(VIEWS_TOP_SDC)) || status=1; \
	  echo "views-check: outputs loaded with $(VIEWS_LOAD) fF"; \
	  $(call check_view,$(HANDOFF_DIR)/acb_$$corner.lib,$(VIEWS_TOP_DIR)/load$(VIEWS_LOAD)/view_$$corner.tsv,\
	    $(VIEWS_TOP_DIR)/load$(VIEWS_LOAD)/layout_$$corner.tsv,$(VIEWS_LOAD_SDC)) || status=1; \
	  for driver in $(VIEWS_CHECK_DRIVERS); do \
	    echo "views-check: inputs and clocks driven by $$driver"; \
	    $(call check_view,$(HANDOFF_DIR)/acb_$$corner.lib,$(VIEWS_TOP_DIR)/driver_$$driver/view_$$corner.tsv,\
	      $(VIEWS_TOP_DIR)/driver_$$driver/layout_$$corner.tsv,$(VIEWS_TOP_SDC)) || status=1; \
	  done; \
	done; exit $$status

# The check must fail on a fast view with one clock-to-output arc 10% slow, and on one whose pin
# psum_data[269] carries 32 fF, the wire that its port buffer now hides from the top.
VIEWS_FAULT_DIR := $(VIEWS_TOP_DIR)/faults

views-check-fails: $(HANDOFF_DIR)/acb_ff.lib $(VIEWS_TOP_DIR)/layout_ff.tsv $(TOP_INPUTS) flow/check_views.py \
    tests/handoff/scale_arc.py tests/handoff/set_pin_capacitance.py
	@mkdir -p $(VIEWS_FAULT_DIR)
	@for fault in arc wire; do \
	  view=$(VIEWS_FAULT_DIR)/acb_ff_$$fault.lib; \
	  case $$fault in \
	    arc) $(PYTHON) tests/handoff/scale_arc.py --view $< --pin 'drain_data[7]' --table cell_rise --factor 1.1 \
	           --output $$view || exit 1; expected='MISS output_max drain_data\[7\] rise:';; \
	    wire) $(PYTHON) tests/handoff/set_pin_capacitance.py --view $< --pin 'psum_data[269]' --capacitance 32 \
	           --output $$view || exit 1; expected='MISS (setup|hold) psum_data\[269\] (rise|fall):';; \
	  esac; \
	  $(call top_session,ff,flow/views_top.tcl,$(VIEWS_FAULT_DIR)/$$fault.tsv,$(VIEWS_FAULT_DIR)/$$fault.log,\
	    BLOCK=view VIEW_LIB=$$view) || exit 1; \
	  if $(call check_view,$$view,$(VIEWS_FAULT_DIR)/$$fault.tsv,$(VIEWS_TOP_DIR)/layout_ff.tsv,$(VIEWS_TOP_SDC)) \
	      > $(VIEWS_FAULT_DIR)/$$fault.txt; then \
	    cat $(VIEWS_FAULT_DIR)/$$fault.txt; echo "views-check-fails: the $$fault fault passed"; exit 1; fi; \
	  grep -E "$$expected" $(VIEWS_FAULT_DIR)/$$fault.txt \
	    || { cat $(VIEWS_FAULT_DIR)/$$fault.txt; echo "views-check-fails: the $$fault fault failed otherwise"; exit 1; }; \
	done; echo "views-check-fails: both faults fail as they should"

# The views with other drivers and loads than the specified ones
#
# A probe, not a check: the views are exact at the specified boundary, and this shows how far they
# part from the layout where the top drives the pins with a weaker or a stronger cell, or loads the
# outputs otherwise (views-check also loads them with 12 fF). Each variant times the slow view and the layout in the same top, and the
# comparison is written to $(VIEWS_DRIVERS_DIR)/VARIANT.txt.
VIEWS_DRIVERS_DIR := $(VIEWS_TOP_DIR)/drivers
VIEWS_VARIANTS := BUFx2_ASAP7_75t_L:4 BUFx12_ASAP7_75t_L:4 BUFx4_ASAP7_75t_L:40
.PHONY: views-drivers

views-drivers: $(HANDOFF_DIR)/acb_ss.lib $(VIEWS_TOP_DIR)/acb_views_top.spef $(HANDOFF_DIR)/acb.v flow/views_top.py \
    flow/views_top.tcl flow/check_views.py $(VIEWS_TOP_SDC) $(MACRO_LIB)
	@mkdir -p $(VIEWS_DRIVERS_DIR)
	@for variant in $(VIEWS_VARIANTS); do \
	  driver=$${variant%:*}; load=$${variant#*:}; name=$$driver-$${load}fF; folder=$(VIEWS_DRIVERS_DIR)/$$name; \
	  mkdir -p $$folder; \
	  $(PYTHON) flow/views_top.py --netlist $(HANDOFF_DIR)/acb.v --driver $$driver --output $$folder/top.v > /dev/null \
	    || exit 1; \
	  sed 's/^set_load 4 /set_load '$$load' /' $(VIEWS_TOP_SDC) > $$folder/top.sdc; \
	  grep -q "^set_load $$load " $$folder/top.sdc || { echo "views-drivers: no load set in $$folder/top.sdc"; exit 1; }; \
	  for block in view layout; do \
	    $(TOP_ENV) TOP_NETLIST=$$folder/top.v TOP_SDC=$$folder/top.sdc LIB_FILES='$(call corner_libs,ss)' CORNER=ss \
	      FIGURES_FILE=$$folder/$$block.tsv BLOCK=$$block VIEW_LIB=$(HANDOFF_DIR)/acb_ss.lib \
	      $(TOP_STA) flow/views_top.tcl > $$folder/$$block.log 2>&1 || { tail -n 5 $$folder/$$block.log; exit 1; }; \
	  done; \
	  $(PYTHON) flow/check_views.py --view $(HANDOFF_DIR)/acb_ss.lib --view-figures $$folder/view.tsv \
	    --layout-figures $$folder/layout.tsv --sdc $$folder/top.sdc --show 4 > $(VIEWS_DRIVERS_DIR)/$$name.txt; \
	  echo "views-drivers: $$name"; cat $(VIEWS_DRIVERS_DIR)/$$name.txt; \
	done

# The record's three paths term by term at the slow corner: the layout flat in the top, the
# router's model and the view in the top, the layout from ideal ramps (the writer's terms), the same
# without derates, and the layout under the functional constraints' driving cells (the old check's
# reference).
VIEWS_TERMS_DIR := $(VIEWS_TOP_DIR)/terms
.PHONY: views-terms

views-terms: $(HANDOFF_WORK)/router_ss.lib $(HANDOFF_DIR)/acb_ss.lib $(VIEWS_TOP_DIR)/pins_ss.tsv $(TOP_INPUTS) \
    $(VIEWS_TOP_DIR)/acb_views_top.spef flow/views_terms.tcl $(FUNC_SDC)
	@mkdir -p $(VIEWS_TERMS_DIR)
	@for side in layout:- router:$(HANDOFF_WORK)/router_ss.lib view:$(HANDOFF_DIR)/acb_ss.lib ramp:- nominal:- \
	    driving:-; do \
	  name=$${side%%:*}; lib=$${side#*:}; mode=$$name; nominal=0; [ $$lib = - ] || mode=view; \
	  [ $$name = nominal ] && { mode=ramp; nominal=1; }; \
	  $(TOP_ENV) LIB_FILES='$(call corner_libs,ss)' SIDE=$$mode VIEW_LIB=$$lib PINS_FILE=$(VIEWS_TOP_DIR)/pins_ss.tsv \
	    NOMINAL=$$nominal \
	    FUNC_SDC=$(FUNC_SDC) REPORT_FILE=$(VIEWS_TERMS_DIR)/$$name.txt \
	    $(TOP_STA) flow/views_terms.tcl > $(VIEWS_TERMS_DIR)/$$name.log 2>&1 \
	    || { tail -n 5 $(VIEWS_TERMS_DIR)/$$name.log; exit 1; }; \
	  echo "views-terms: $(VIEWS_TERMS_DIR)/$$name.txt"; \
	done

# The L at a small top
#
# The abstract must draw the L as its OVERLAP shape, keep every signal pin on the L's edges and
# leave the notch empty. A small top then places the block and a few cells that its netlist pulls
# towards the notch's pins, with the keep-out script: no cell may touch the L, and at least 10 of
# the 20 must sit in the notch.
OUTLINE_DIR := $(HANDOFF_WORK)/outline
BLOCK_OUTLINE ?= $(dir $(FINAL_DATABASE))outline.txt
OUTLINE_CELL_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
OUTLINE_INPUTS := $(HANDOFF_DIR)/acb.lef $(HANDOFF_DIR)/acb_overlap.lef $(HANDOFF_DIR)/acb_keepout.tcl \
  tests/handoff/acb_top.v tests/handoff/place_top.tcl tests/handoff/check_outline.py
OWN_CHECKS += outline-test outline-test-fails
.PHONY: outline-test outline-test-fails

# placement of the small top: $(1) abstract, $(2) folder
place_top = mkdir -p $(2) && THREADS=$(THREADS) TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  OVERLAP_LEF=$(HANDOFF_DIR)/acb_overlap.lef CELL_LEFS=$(OUTLINE_CELL_LEF) ABSTRACT=$(1) \
  KEEPOUT=$(HANDOFF_DIR)/acb_keepout.tcl TOP_NETLIST=tests/handoff/acb_top.v PLACED_DEF=$(2)/placed.def \
  $(PNR) -log $(2)/place.log tests/handoff/place_top.tcl > /dev/null
check_outline = $(PYTHON) tests/handoff/check_outline.py --abstract $(1) --outline $(BLOCK_OUTLINE) \
  --placed $(2)/placed.def --cell-lef $(OUTLINE_CELL_LEF)

outline-test: $(OUTLINE_INPUTS)
	@$(call place_top,$(HANDOFF_DIR)/acb.lef,$(OUTLINE_DIR)/good)
	@$(call check_outline,$(HANDOFF_DIR)/acb.lef,$(OUTLINE_DIR)/good)

# The test must fail on an abstract with a west pin moved 10 um into the body, and on one whose
# OVERLAP shape takes the notch.
outline-test-fails: $(OUTLINE_INPUTS) tests/handoff/bad_abstract.py
	@for fault in pin overlap; do \
	  folder=$(OUTLINE_DIR)/$$fault; mkdir -p $$folder; \
	  case $$fault in \
	    pin) option="--pin-inside psum_valid"; expected="pin off the L's edges: psum_valid ";; \
	    overlap) option="--overlap-box"; expected="OVERLAP shapes cover [1-9][0-9.]* um2 outside the L";; \
	  esac; \
	  $(PYTHON) tests/handoff/bad_abstract.py --abstract $(HANDOFF_DIR)/acb.lef --output $$folder/acb.lef $$option \
	    > /dev/null || exit 1; \
	  $(call place_top,$$folder/acb.lef,$$folder) || exit 1; \
	  if $(call check_outline,$$folder/acb.lef,$$folder) > $$folder/check.txt; then \
	    cat $$folder/check.txt; echo "outline-test-fails: the $$fault fault passed"; exit 1; fi; \
	  grep "$$expected" $$folder/check.txt \
	    || { cat $$folder/check.txt; echo "outline-test-fails: the $$fault fault failed otherwise"; exit 1; }; \
	done; echo "outline-test-fails: both faults fail as they should"

# SLVT share, against the specification's cap of 25% of the standard cells
VT_CAP_PERCENT ?= 25
OWN_CHECKS += vt-share

vt-share: $(HANDOFF_DIR)/acb.v
	$(PYTHON) flow/vt_share.py --netlist $< --macros $(BANK_MACRO) --cap-percent $(VT_CAP_PERCENT)
