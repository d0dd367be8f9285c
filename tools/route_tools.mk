# CLOCK TREE
# The router's tree builder spends skew on data paths unless -max_skew bounds it. The bound is the
# skew target less a reserve for routing. CTS_ARGS replaces the flow's own tree options, so the
# buffer list is repeated here.
CTS_TOOL_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_SL -max_skew 50

# DETAILED ROUTING
ROUTE_THREADS ?= 8

FLOW_ROUTE_MAKE = $(FLOW_MAKE) CTS_ARGS='$(CTS_TOOL_ARGS)'

# GLOBAL ROUTE PROBE
# Routes a saved tree database as the flow does, then again with one cause taken away
# (flow/grt_probe.tcl), and prints the overflow of each route. GRT_PROBE_RESULTS names the flow's
# results folder and GRT_PROBE_DIR the folder for the logs and reports.
GRT_PROBE_CASES ?= ndr clocks

.PHONY: grt-probe
grt-probe:
	@test -f $(GRT_PROBE_RESULTS)/4_cts.odb || { echo "FAIL global route probe: no $(GRT_PROBE_RESULTS)/4_cts.odb"; exit 1; }
	mkdir -p $(GRT_PROBE_DIR)
	@for case in $(GRT_PROBE_CASES); do \
	    GRT_PROBE_LIBS="$(ASAP7_SLOW_LIBS) $(MACRO_LIBS)" GRT_PROBE_DB=$(GRT_PROBE_RESULTS)/4_cts.odb \
	    GRT_PROBE_SDC=$(GRT_PROBE_RESULTS)/4_cts.sdc GRT_PROBE_DIR=$(GRT_PROBE_DIR) GRT_PROBE_CASE=$$case \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
	        $(LAYPNR) -threads $(THREADS) -exit $(PROJECT_ROOT)/flow/grt_probe.tcl > $(GRT_PROBE_DIR)/$$case.log 2>&1 \
	        || { tail -5 $(GRT_PROBE_DIR)/$$case.log; echo "FAIL global route probe: $$case"; exit 1; }; \
	    routes=$$(grep -c '^GRT PROBE route' $(GRT_PROBE_DIR)/$$case.log); \
	    overflows=$$(grep -cE 'GRT-9010|GRT-9009|capacity by' $(GRT_PROBE_DIR)/$$case.log); \
	    [ $$routes -eq 2 ] && [ $$overflows -eq 2 ] || { echo "FAIL global route probe: $$case gave $$routes routes and $$overflows overflow lines"; exit 1; }; \
	    grep -E '^GRT PROBE|GRT-9010|GRT-9009|capacity by' $(GRT_PROBE_DIR)/$$case.log; \
	done

# PLACED PARASITICS
# Writes a placed database's netlist and the wire estimates of its placement as SPEF
# (flow/placed_parasitics.tcl), for a power figure before the clock tree. PLACED_RESULTS names the
# flow's results folder and PLACED_DIR the folder for the netlist, the SPEF and the log.
.PHONY: placed-parasitics
placed-parasitics:
	@test -f $(PLACED_RESULTS)/3_place.odb || { echo "FAIL placed parasitics: no $(PLACED_RESULTS)/3_place.odb"; exit 1; }
	mkdir -p $(PLACED_DIR)
	@rm -f $(PLACED_DIR)/3_place.v $(PLACED_DIR)/3_place.spef
	@PLACED_LIBS="$(ASAP7_SLOW_LIBS) $(MACRO_LIBS)" PLACED_DB=$(PLACED_RESULTS)/3_place.odb \
	    PLACED_SDC=$(PLACED_RESULTS)/3_place.sdc PLACED_OUT=$(PLACED_DIR)/3_place \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(LAYPNR) -threads $(THREADS) -exit $(PROJECT_ROOT)/flow/placed_parasitics.tcl > $(PLACED_DIR)/parasitics.log 2>&1 \
	    || { tail -5 $(PLACED_DIR)/parasitics.log; echo "FAIL placed parasitics: exit $$?"; exit 1; }
	@grep -q '^PLACED PARASITICS written' $(PLACED_DIR)/parasitics.log && test -s $(PLACED_DIR)/3_place.v \
	    && test -s $(PLACED_DIR)/3_place.spef \
	    || { tail -5 $(PLACED_DIR)/parasitics.log; echo "FAIL placed parasitics: no netlist or SPEF written"; exit 1; }
	@echo "PASS placed parasitics: $(PLACED_DIR)/3_place.v, $(PLACED_DIR)/3_place.spef"
