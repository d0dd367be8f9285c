# SYNTHESIS AND LAYOUT OF THE CLOCK-GATED RELEASE
# The copy is synthesized by its own copy of the synthesis script and laid out by the release's
# flow in release 1.1's outline, pins, macro places and grid (lp/config.mk), in a folder and flow
# variant of its own.
LP_BUILD_ARGS = BUILD_DIR=$(LP_DIR) RTL_DIR=$(LP_SRC)/rtl CONSTRAINTS_DIR=$(LP_SRC)/constraints \
    SYNTH_TCL=$(LP_SRC)/tools/synth.tcl FLOW_VARIANT=lp FLOW_CONFIG=$(PROJECT_ROOT)/lp/config.mk
LP_MAKE = $(MAKE) --no-print-directory -C $(PROJECT_ROOT) -f $(firstword $(MAKEFILE_LIST)) $(LP_BUILD_ARGS)
LP_FLOW_DIR := $(LP_DIR)/flow
LP_RESULTS_DIR := $(LP_FLOW_DIR)/results/asap7/bream_ftc/lp
LP_LAYOUT_CHECKS = test -f $(LP_SRC)/design.json || { echo "FAIL: no copy of the clock-gated release at $(LP_SRC), run make lp-src"; exit 1; }

.PHONY: lp-synth lp-equiv lp-place lp-equiv-place lp-check-floorplan lp-macro-places lp-macro-places-case lp-early \
    lp-mode-timing lp-global-route lp-tree-timing lp-final lp-picture

lp-synth:
	@$(LP_LAYOUT_CHECKS)
	$(LP_MAKE) synth

lp-equiv:
	$(LP_MAKE) equiv

lp-place:
	$(LP_MAKE) place
	$(LP_MAKE) placed-def

lp-equiv-place:
	$(LP_MAKE) equiv-place

lp-check-floorplan:
	$(LP_MAKE) check-floorplan

lp-early:
	$(LP_MAKE) early SIGNOFF_CONFIG=$(LP_CONFIG)

# MACRO PLACES
# Every register file stands where release 1.1's final layout has it, with the same orientation.
LP_MACRO_REFERENCE ?= $(BUILD_DIR)/eco1/flow/final.def
LP_MACRO_CASE_DIR = $(LP_DIR)/macro_places_case

lp-macro-places:
	python3 $(PROJECT_ROOT)/scripts/macro_places.py $(LP_MACRO_REFERENCE) $(LP_RESULTS_DIR)/3_place.odb.def

# The check must fail on a copy of the placed layout in which two register files trade places.
lp-macro-places-case:
	@rm -rf $(LP_MACRO_CASE_DIR)
	@mkdir -p $(LP_MACRO_CASE_DIR)
	sed -f $(PROJECT_ROOT)/tests/cases/macro_places_swapped.sed $(LP_RESULTS_DIR)/3_place.odb.def \
	    > $(LP_MACRO_CASE_DIR)/3_place.odb.def
	! cmp -s $(LP_RESULTS_DIR)/3_place.odb.def $(LP_MACRO_CASE_DIR)/3_place.odb.def
	@if python3 $(PROJECT_ROOT)/scripts/macro_places.py $(LP_MACRO_REFERENCE) $(LP_MACRO_CASE_DIR)/3_place.odb.def \
	    > $(LP_MACRO_CASE_DIR)/check.log 2>&1; then \
	    cat $(LP_MACRO_CASE_DIR)/check.log; echo "FAIL macro places case: the swapped macros passed"; exit 1; \
	fi; \
	grep -c '^FAIL u_' $(LP_MACRO_CASE_DIR)/check.log | grep -qx 2 \
	    || { cat $(LP_MACRO_CASE_DIR)/check.log; echo "FAIL macro places case: two moved macros expected"; exit 1; }; \
	echo "PASS macro places case: $$(grep '^FAIL u_' $(LP_MACRO_CASE_DIR)/check.log | tr '\n' ' ')"

# Placed setup by mode at SS with scan flops, clock gates, 5% OCV and the uncertainty.
lp-mode-timing:
	$(LP_MAKE) mode-timing MODE_PATH_COUNT=5

lp-global-route:
	$(LP_MAKE) global-route

# The global route of the saved trees again, as the flow routes it and with the clock nets'
# non-default rules or their layer limit taken away, to see what each adds to the overflow.
.PHONY: lp-grt-probe
lp-grt-probe:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) grt-probe GRT_PROBE_RESULTS=$(LP_RESULTS_DIR) GRT_PROBE_DIR=$(LP_DIR)/grt_probe

# Setup by mode after the clock tree, with propagated clocks and placement parasitics.
lp-tree-timing:
	$(LP_MAKE) mode-timing MODE_TIMING_DEF=$(LP_RESULTS_DIR)/5_1_grt.odb.def MODE_CLOCK_TREE_BUILT=1 \
	    MODE_PATH_COUNT=8 CHECKS_DIR=$(LP_DIR)/checks_tree

# The last hold misses against release 1.1's 10 ps margin are fixed by the ECO on the routed
# database, which becomes the final layout.
LP_ECO_HOLD_MARGIN := 15

lp-final:
	$(LP_MAKE) eco-final ECO_HOLD_MARGIN=$(LP_ECO_HOLD_MARGIN)

lp-picture:
	$(LP_MAKE) placed-picture
	convert $(LP_FLOW_DIR)/place.png -resize 1000x -colors 256 $(LP_FLOW_DIR)/place_small.png

# PROJECT CHECKS ON THE LAYOUT
# Release 1.1's checks and limits, read on the clock-gated layout. The clock report counts every
# sink behind the 51 functional gates, 24 of them register file clock pins, and holds those pins to
# the lead of 0 to 30 ps. The scan enable windows take in every gate's test enable.
LP_GATES := 51
LP_CHECK_ARGS = XCHECK_DESIGN=$(LP_SRC)/design.json CLOCK_GATES=$(LP_GATES) CLOCK_GATED_SRAM_PINS=24 \
    CLOCK_SRAM_LEAD="0 30" SCAN_ENABLE_FUNCTIONAL_GATES=$(LP_GATES)

.PHONY: lp-project-checks lp-clock-report lp-scan-shift lp-event-ports lp-event-ports-case lp-eco lp-views \
    lp-worst-paths lp-routed-paths lp-hold-table lp-drop-map lp-routed-picture lp-gating-table lp-gating-table-case \
    lp-scan-enable-gate-case

lp-project-checks:
	@$(LP_LAYOUT_CHECKS)
	$(LP_MAKE) project-checks $(LP_CHECK_ARGS)

lp-clock-report:
	$(LP_MAKE) clock-report $(LP_CHECK_ARGS)

lp-scan-shift:
	$(LP_MAKE) scan-shift $(LP_CHECK_ARGS)

# Worst clock gating setup and hold at each gate by mode at SS and FF, on the routed layout
lp-gating-table:
	$(LP_MAKE) gating-table $(LP_CHECK_ARGS)

lp-gating-table-case:
	$(LP_MAKE) gating-table-case $(LP_CHECK_ARGS)

lp-scan-enable-gate-case:
	$(LP_MAKE) scan-enable-gate-case $(LP_CHECK_ARGS)

# The event output registers are held to the 350 ps of clock arrival that release 1.1's event port
# budget takes, as for the derivative; 280 ps is the grade's limit at 1.0 GHz (GR-01), where the
# top takes 450 ps of the period and not 530. evt_valid's register still drives its port alone.
LP_EVENT_ARGS = EVENT_CLOCK_LIMIT=350

lp-event-ports:
	$(LP_MAKE) event-ports $(LP_CHECK_ARGS) $(LP_EVENT_ARGS)

lp-event-ports-case:
	$(LP_MAKE) event-ports-case $(LP_CHECK_ARGS) $(LP_EVENT_ARGS)

# ECO ON THE ROUTED DATABASE
lp-eco:
	$(LP_MAKE) eco

# HAND-OFF VIEWS
lp-views:
	$(LP_MAKE) views VIEWS_FLOW_DIR=$(LP_FLOW_DIR) VIEWS_CHAINS=$(LP_RESULTS_DIR)/bream_ftc.scan_chains \
	    VIEWS_RELEASE=1.4

# WORST PATHS, WORST HOLD AND STATIC DROP OF THE SIGN-OFF RUN
LP_SIGNOFF_RUN ?= $(BUILD_DIR)/signoff/bream_ftc_lp
LP_DROP_MAP ?= $(LP_DIR)/drop_map.png

lp-worst-paths:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) worst-paths WORST_PATHS_RUN=$(LP_SIGNOFF_RUN) \
	    WORST_PATHS_OUT=$(LP_DIR)/worst_paths/worst_paths.rst \
	    WORST_PATHS_TITLE="Worst timing paths of the clock-gated release"

lp-routed-paths:
	$(LP_MAKE) mode-timing MODE_TIMING_DEF=$(LP_RESULTS_DIR)/6_final.def \
	    MODE_TIMING_SPEF=$(LP_RESULTS_DIR)/6_final.spef MODE_CLOCK_TREE_BUILT=1 MODE_PATH_COUNT=5 \
	    CHECKS_DIR=$(LP_DIR)/checks_routed

lp-hold-table:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) hold-table HOLD_TABLE_RUN=$(LP_SIGNOFF_RUN) \
	    HOLD_TABLE_OUT=$(LP_DIR)/worst_paths/hold_table.rst

lp-drop-map:
	@rm -f $(LP_DROP_MAP) $(LP_DIR)/strap_currents.txt
	@mkdir -p $(dir $(LP_DROP_MAP))
	python3 $(PROJECT_ROOT)/scripts/drop_map.py $(LP_SIGNOFF_RUN) $(LP_DROP_MAP) $(LP_DIR)/strap_currents.txt \
	    --limits $(PROJECT_ROOT)/signoff/bream_ftc_lp.limits.toml

lp-routed-picture:
	QT_QPA_PLATFORM=offscreen $(LP_MAKE) routed-picture -o final -o route
	convert $(LP_FLOW_DIR)/route.png -resize 1000x -colors 256 $(LP_FLOW_DIR)/route_small.png

# CLOCK CONTROLLERS ON THE ROUTED NETLIST
# The leaf walk passes through the functional gates, with their enables held on, to every sink.
LP_CLOCK_CTRL_NETLIST_ARGS = CLOCK_CTRL_CORE_PERIOD_PS=1176 CLOCK_CTRL_LAYOUT=$(LP_RESULTS_DIR)/6_final \
    CLOCK_CTRL_CONSTRAINTS=$(LP_SRC)/constraints CLOCK_CTRL_NETLIST_DIR=$(LP_DIR)/clockctrl_netlist \
    CLOCK_CTRL_THROUGH_GATES=1

.PHONY: lp-clock-ctrl-netlist lp-clock-ctrl-netlist-case lp-clock-ctrl-netlist-gate-case
lp-clock-ctrl-netlist:
	@$(LP_LAYOUT_CHECKS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) clock-ctrl-netlist $(LP_CLOCK_CTRL_NETLIST_ARGS)

lp-clock-ctrl-netlist-case:
	@$(LP_LAYOUT_CHECKS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) clock-ctrl-netlist-case $(LP_CLOCK_CTRL_NETLIST_ARGS)

lp-clock-ctrl-netlist-gate-case:
	@$(LP_LAYOUT_CHECKS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) clock-ctrl-netlist-gate-case $(LP_CLOCK_CTRL_NETLIST_ARGS)
