# PLACED LAYOUT
# The flow's own make call, FLOW_MAKE, and its results folder come from the tools include. The
# database is written out as DEF by the tool that wrote it, and read by the open tools from there.
OPENROAD ?= openroad
PLACED_DEF := $(FLOW_RESULTS_DIR)/3_place.odb.def
PLACED_PICTURE ?= $(FLOW_WORK_DIR)/place.png
OPEN_TOOL_RUN = $(FLOW_MAKE) run OPENROAD_EXE=$(shell command -v $(OPENROAD))

.PHONY: placed-def check-floorplan placed-picture

placed-def: $(PLACED_DEF)

$(PLACED_DEF): $(FLOW_RESULTS_DIR)/3_place.odb
	$(FLOW_MAKE) 3_place.odb.def

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(PLACED_DEF)
	$(OPEN_TOOL_RUN) RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.tcl CHECK_DEF=$(PLACED_DEF)

# PICTURE
placed-picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen $(OPEN_TOOL_RUN) RUN_SCRIPT=$(PROJECT_ROOT)/flow/picture.tcl \
	    PICTURE_DEF=$(PLACED_DEF) PICTURE_FILE=$(PLACED_PICTURE)
