# ROUTED LAYOUT
# The stages from the clock tree on continue from the placed database in the same work folder.
# FLOW_ROUTE_MAKE and ROUTE_THREADS come from the tools include.
FINAL_DEF := $(FLOW_WORK_DIR)/final.def
FINAL_GDS := $(FLOW_WORK_DIR)/final.gds
ROUTED_PICTURE ?= $(FLOW_WORK_DIR)/route.png
ECO_DIR := $(FLOW_WORK_DIR)/eco

.PHONY: global-route route final eco routed-picture

$(FLOW_RESULTS_DIR)/3_place.odb:
	$(MAKE) place

# The clock tree and global route, to be read before detailed routing starts. Detailed routing
# takes more threads than the stages before it.
global-route: $(FLOW_RESULTS_DIR)/3_place.odb
	$(FLOW_ROUTE_MAKE) grt

route: global-route
	$(FLOW_ROUTE_MAKE) NUM_CORES=$(ROUTE_THREADS) route

# FINAL DATABASE, DEF AND GDS
# The flow writes the DEF from the final database before extraction, and streams the GDS in its
# own results folder, where the layer map finds the LEF files.
final: route
	$(FLOW_ROUTE_MAKE) finish
	cp $(FLOW_RESULTS_DIR)/6_final.def $(FINAL_DEF)
	cp $(FLOW_RESULTS_DIR)/6_final.gds $(FINAL_GDS)

# ECO ON THE FINAL DATABASE
eco: final
	mkdir -p $(ECO_DIR)
	$(FLOW_ROUTE_MAKE) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl \
	    ECO_INPUT=$(FLOW_RESULTS_DIR)/6_final.odb ECO_DIR=$(ECO_DIR) RUN_LOG_NAME_STEM=7_eco

# ECO RESULT AS THE FINAL LAYOUT
# Where a release makes its last fixes by the ECO, the ECO's database takes the place of the filled
# database, and the flow's final report and GDS stages run again on it. The filled database from
# detailed routing is kept beside it.
.PHONY: eco-final
eco-final: eco
	cp $(FLOW_RESULTS_DIR)/6_1_fill.odb $(FLOW_RESULTS_DIR)/6_1_fill_routed.odb
	cp $(ECO_DIR)/bream_ftc_eco.odb $(FLOW_RESULTS_DIR)/6_1_fill.odb
	$(FLOW_ROUTE_MAKE) do-6_report do-gds
	cp $(FLOW_RESULTS_DIR)/6_final.def $(FINAL_DEF)
	cp $(FLOW_RESULTS_DIR)/6_final.gds $(FINAL_GDS)

# PICTURE
routed-picture: final
	QT_QPA_PLATFORM=offscreen $(OPEN_TOOL_RUN) RUN_SCRIPT=$(PROJECT_ROOT)/flow/picture.tcl \
	    PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=$(ROUTED_PICTURE)
