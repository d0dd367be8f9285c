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

# PORT ORDER
# The order of the ports along each die edge, written from a layout's DEF as a reference for the
# floorplan check of another outline.
PIN_ORDER_DEF ?= $(FLOW_WORK_DIR)/final.def
PIN_ORDER_OUT ?= $(FLOW_WORK_DIR)/pin_order.txt
PIN_ORDER_SOURCE ?= $(PIN_ORDER_DEF)

.PHONY: pin-order
pin-order:
	$(OPEN_TOOL_RUN) RUN_SCRIPT=$(PROJECT_ROOT)/scripts/pin_order.tcl PIN_ORDER_DEF=$(abspath $(PIN_ORDER_DEF)) \
	    PIN_ORDER_OUT=$(abspath $(PIN_ORDER_OUT)) PIN_ORDER_SOURCE="$(PIN_ORDER_SOURCE)"

# The floorplan check on a damaged copy of the placed layout and port order: two row macros
# trade places, a FIFO macro moves towards the row, and two ports trade places in the order.
# Each must fail.
FLOORPLAN_CASE_DIR = $(FLOW_WORK_DIR)/floorplan_case

.PHONY: check-floorplan-case
check-floorplan-case: $(PLACED_DEF)
	@test -n "$(PIN_ORDER_FILE)" || { echo "FAIL: no PIN_ORDER_FILE for the case"; exit 1; }
	rm -rf $(FLOORPLAN_CASE_DIR)
	mkdir -p $(FLOORPLAN_CASE_DIR)
	cp $(FLOW_RESULTS_DIR)/bream_ftc.scan_chains $(FLOORPLAN_CASE_DIR)/
	sed -f $(PROJECT_ROOT)/tests/cases/floorplan_pairs_fifo.sed $(PLACED_DEF) > $(FLOORPLAN_CASE_DIR)/3_place.odb.def
	sed -f $(PROJECT_ROOT)/tests/cases/pin_order_swapped.sed $(PIN_ORDER_FILE) > $(FLOORPLAN_CASE_DIR)/pin_order.txt
	! cmp -s $(PLACED_DEF) $(FLOORPLAN_CASE_DIR)/3_place.odb.def
	! cmp -s $(PIN_ORDER_FILE) $(FLOORPLAN_CASE_DIR)/pin_order.txt
	$(OPEN_TOOL_RUN) RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.tcl CHECK_DEF=$(FLOORPLAN_CASE_DIR)/3_place.odb.def \
	    PIN_ORDER_FILE=$(FLOORPLAN_CASE_DIR)/pin_order.txt > $(FLOORPLAN_CASE_DIR)/check.log 2>&1; \
	status=$$?; grep -E '^FAIL (facing_pairs|fifo_clearance|pin_order)' $(FLOORPLAN_CASE_DIR)/check.log; \
	missing=""; for item in facing_pairs fifo_clearance pin_order; do \
	    grep -q "^FAIL $$item" $(FLOORPLAN_CASE_DIR)/check.log || missing="$$missing $$item"; \
	done; \
	if [ $$status -ne 0 ] && [ -z "$$missing" ]; then echo "PASS floorplan case: all three faults seen"; \
	else echo "FAIL floorplan case: exit $$status, not seen:$$missing"; exit 1; fi

# PICTURE
placed-picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen $(OPEN_TOOL_RUN) RUN_SCRIPT=$(PROJECT_ROOT)/flow/picture.tcl \
	    PICTURE_DEF=$(PLACED_DEF) PICTURE_FILE=$(PLACED_PICTURE)
