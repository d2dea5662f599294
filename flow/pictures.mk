# Pictures of the layout by unit and by global-route congestion

PICTURE_DIR := $(BUILD)/pictures
PICTURE_PREFIX ?=
PICTURE_WIDTH := 1200
CONGESTION_REPORT := $(PNR_DIR)/4_congestion_repair.rpt

.PHONY: unit-picture congestion-picture

# The pictures read the layout as it stands and never start a stage of the flow. KLayout
# draws each picture at both widths, because scaling the large one down blends the small
# cells into the white between them.
$(PICTURE_DIR)/units.png $(PICTURE_DIR)/units_small.png &: $(PNR_DIR)/6_final.def $(PNR_DIR)/slices.sites \
  flow/pictures.py flow/defread.py
	@mkdir -p $(PICTURE_DIR)
	$(PYTHON) flow/pictures.py units --def $(PNR_DIR)/6_final.def --sites $(PNR_DIR)/slices.sites \
	  --lef $(FINAL_LEFS) --out $(PICTURE_DIR)/units.png 2400 \
	  --out $(PICTURE_DIR)/units_small.png $(PICTURE_WIDTH) > $(PICTURE_DIR)/units.log

$(PICTURE_DIR)/congestion.png $(PICTURE_DIR)/congestion_small.png &: $(PNR_DIR)/4_global_route.def \
  $(CONGESTION_REPORT) flow/pictures.py flow/defread.py
	@mkdir -p $(PICTURE_DIR)
	$(PYTHON) flow/pictures.py congestion --def $(PNR_DIR)/4_global_route.def --report $(CONGESTION_REPORT) \
	  --lef $(FINAL_LEFS) --out $(PICTURE_DIR)/congestion.png 2400 \
	  --out $(PICTURE_DIR)/congestion_small.png $(PICTURE_WIDTH) > $(PICTURE_DIR)/congestion.log

runs/$(PICTURE_PREFIX)units.png: $(PICTURE_DIR)/units_small.png
	convert $< +dither -colors 32 -define png:exclude-chunks=date,time $@

runs/$(PICTURE_PREFIX)congestion.png: $(PICTURE_DIR)/congestion_small.png
	convert $< +dither -colors 32 -define png:exclude-chunks=date,time $@

unit-picture: runs/$(PICTURE_PREFIX)units.png

congestion-picture: runs/$(PICTURE_PREFIX)congestion.png

