# FLOORPLAN PICTURE
# Macros, pin channels, M7 bands and pins by interface, from placed.odb
# unless FLOW_DB names another database.
FLOW_DB ?= $(FLOW_BUILD)/placed.odb

.PHONY: report-floorplan
report-floorplan: $(FLOW_DB)
	@mkdir -p $(FLOW_BUILD)
	FLOW_DB=$(FLOW_DB) FLOW_BOXES=$(FLOW_BUILD)/floorplan.boxes $(FLOW_OPENROAD) flow/layout_boxes.tcl
	klayout -zz -rd boxes=$(FLOW_BUILD)/floorplan.boxes -rd image=$(FLOW_BUILD)/floorplan.png -r flow/floorplan_image.py
