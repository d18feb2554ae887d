# Floorplan picture

# Draw the floorplan of a placed or routed layout (PICTURE_DEF=..., default the final one)
# The picture shows the macros, the cells by top-level unit, the pins by port prefix and the reserved M6 bands. A
# second copy at the README's width shows what a reader sees there. PICTURE_MARK=REGEX draws the cells that it names as
# black squares, such as an ECO's cells.
PICTURE_DEF ?= $(FINAL_DEF)
PICTURE_DIR := $(GRADE_DIR)/picture
PICTURE_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(addprefix --lef $(PICTURE_LEF_DIR)/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeregfile_128x64.lef)
picture:
	@echo "picture: floorplan of $(PICTURE_DEF) into $(PICTURE_DIR)/floorplan.png"
	@if [ ! -f $(PICTURE_DEF) ]; then echo "picture: FAIL, $(PICTURE_DEF) is missing"; exit 1; fi
	@mkdir -p $(PICTURE_DIR)
	@python3 scripts/floorplan_picture.py --def $(PICTURE_DEF) $(PICTURE_LEFS) --stripes flow/stripes.tcl \
	    --out $(PICTURE_DIR)/floorplan.png --preview $(PICTURE_DIR)/floorplan_360.png $(if $(PICTURE_MARK),--mark '$(PICTURE_MARK)')

.PHONY: picture
