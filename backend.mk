# BACK END
# Clock tree, routing, the ECO round, the hand-off views, the GDS and the pictures. Each stage reads the database of
# the stage before it and is redone when the content of its inputs changes.

# KIT
export PNR_HOOKS ?= tools/layout_hooks.tcl
LAYER_TECH := $(PLATFORM_DIR)/sky130hd.lyt
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
MACRO_GDS := $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
DRAW = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit
CORNER_NAMES := $(CORNERS)

.PHONY: cts route eco final views gds picture backend
backend: views gds picture
cts: $(BUILD)/cts/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
eco final: $(BUILD)/final/$(DESIGN).odb
views: $(foreach corner,$(CORNER_NAMES),$(BUILD)/handoff/$(DESIGN)_$(corner).lib)
gds: $(BUILD)/final/$(DESIGN).gds
picture: $(BUILD)/pictures/$(DESIGN).png $(BUILD)/pictures/congestion.png

# CONTENT STAMPS
BACKEND_SETUP = flow/corners.tcl scripts/corner_table.tcl $(PNR_HOOKS) $(FUNC_SDC) $(SHIFT_SDC) $(COMMON_SDC) \
                $(MACRO_LEFS) $(MACRO_LIBS) backend.mk
CTS_INPUTS = $(BUILD)/place/$(DESIGN).odb flow/clock_tree.tcl $(BACKEND_SETUP) Makefile
ROUTE_INPUTS = $(BUILD)/cts/$(DESIGN).odb flow/route.tcl $(BACKEND_SETUP)
ECO_INPUTS = $(BUILD)/route/$(DESIGN).odb flow/eco.tcl $(BACKEND_SETUP)
VIEWS_INPUTS = $(BUILD)/final/$(DESIGN).odb flow/views.tcl scripts/view_sdc.py scripts/corner_table.tcl $(FUNC_SDC) \
               $(SHIFT_SDC) $(COMMON_SDC) $(MACRO_LEFS) $(MACRO_LIBS) backend.mk
GDS_INPUTS = $(BUILD)/final/$(DESIGN).def scripts/merge_gds.py $(MACRO_LEFS) $(LAYER_TECH) backend.mk
PICTURE_INPUTS = $(BUILD)/final/$(DESIGN).def $(BUILD)/route/$(DESIGN)_global.def $(BUILD)/reports/congestion.rpt \
                 scripts/layout_picture.tcl $(MACRO_LEFS) backend.mk

$(BUILD)/stamps/cts: $(BUILD)/place/$(DESIGN).odb FORCE | sram_views
	@scripts/content_hash.sh $@ $(CTS_INPUTS)
$(BUILD)/stamps/route: $(BUILD)/cts/$(DESIGN).odb FORCE
	@scripts/content_hash.sh $@ $(ROUTE_INPUTS)
$(BUILD)/stamps/eco: $(BUILD)/route/$(DESIGN).odb FORCE
	@scripts/content_hash.sh $@ $(ECO_INPUTS)
$(BUILD)/stamps/views: $(BUILD)/final/$(DESIGN).odb FORCE
	@scripts/content_hash.sh $@ $(VIEWS_INPUTS)
$(BUILD)/stamps/gds: $(BUILD)/final/$(DESIGN).odb FORCE
	@scripts/content_hash.sh $@ $(GDS_INPUTS)
$(BUILD)/stamps/picture: $(BUILD)/final/$(DESIGN).odb FORCE
	@scripts/content_hash.sh $@ $(PICTURE_INPUTS)

# LAYOUT STAGES
$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/stamps/cts
	mkdir -p $(BUILD)/logs
	$(FLOW_ENV) $(PLACE_AND_ROUTE) -log $(BUILD)/logs/cts.log flow/clock_tree.tcl

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/stamps/route
	$(FLOW_ENV) $(PLACE_AND_ROUTE) -log $(BUILD)/logs/route.log flow/route.tcl

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/stamps/eco
	$(FLOW_ENV) $(PLACE_AND_ROUTE) -log $(BUILD)/logs/eco.log flow/eco.tcl

# HAND-OFF VIEWS
# One session for each corner of the Makefile's table, named after it; the typical corner's session also writes the
# abstract, the netlist, the shift constraints and the functional constraints of each grade.
$(BUILD)/handoff/$(DESIGN)_model.sdc: $(BUILD)/stamps/views
	python3 scripts/view_sdc.py $(FUNC_SDC) $@

$(BUILD)/handoff/$(DESIGN)_%.lib: $(BUILD)/stamps/views $(BUILD)/handoff/$(DESIGN)_model.sdc
	VIEW_CORNER=$* $(PLACE_AND_ROUTE) -log $(BUILD)/logs/views_$*.log flow/views.tcl

# GDS
$(BUILD)/final/$(DESIGN).gds: $(BUILD)/stamps/gds
	$(GDS_PYTHON) scripts/merge_gds.py $(LAYER_TECH) $(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).partial.gds \
	    --lef $(abspath $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)) --gds $(abspath $(CELL_GDS) $(MACRO_GDS))
	mv $(BUILD)/final/$(DESIGN).partial.gds $@

# PICTURES
$(BUILD)/pictures/$(DESIGN).png $(BUILD)/pictures/congestion.png &: $(BUILD)/stamps/picture
	mkdir -p $(BUILD)/pictures
	PICTURE_DEF=$(BUILD)/final/$(DESIGN).def PICTURE=$(BUILD)/pictures/$(DESIGN).png \
	    $(DRAW) scripts/layout_picture.tcl > $(BUILD)/logs/picture.log 2>&1
	PICTURE_DEF=$(BUILD)/route/$(DESIGN)_global.def PICTURE=$(BUILD)/pictures/congestion.png \
	    CONGESTION=1 $(DRAW) scripts/layout_picture.tcl > $(BUILD)/logs/congestion.log 2>&1
