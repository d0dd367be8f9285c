# SPEED GRADE AT 1.0 GHZ
# Release 1.1's function at a 1.000 ns clk_core and a 2.000 ns clk_cfg. The grade's copy of the
# sources holds release 1.1's patches and the grade's constraints, and its design description
# carries the grade's periods. Release 1.1's faults and some of release 1.0's are moved into
# the copy.
GRADE_DIR := $(BUILD_DIR)/grade
GRADE_SRC := $(GRADE_DIR)/src
GRADE_CONFIG := signoff/bream_ftc_1g.toml
GRADE_SRC_RELATIVE := build/grade/src
GRADE_CORE_NS := 1.000
GRADE_CFG_NS := 2.000
# Faults of release 1.0's RTL that the grade's configuration plants in its copy
GRADE_RTL_FAULTS := three_capture_pulses binary_pointers core_reset_empties_fifo evt_valid_held_in_reset

.PHONY: grade-src grade-bench grade-ci-bench

grade-src:
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)/tools
	cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/tb $(PROJECT_ROOT)/models $(PROJECT_ROOT)/constraints $(GRADE_SRC)/
	cp $(PROJECT_ROOT)/tools/synth.tcl $(GRADE_SRC)/tools/
	for patch in $(ECO1_PATCHES) $(PROJECT_ROOT)/grade/constraints.patch; do \
	    patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch --forward --quiet < $$patch || exit 1; \
	done
	sed -e 's#"\(rtl\|tb\|models\)/#"$(GRADE_SRC_RELATIVE)/\1/#g' \
	    -e 's#"port": "clk_core", "period_ns": 1.176, "target_ns": 1.176#"port": "clk_core", "period_ns": $(GRADE_CORE_NS), "target_ns": $(GRADE_CORE_NS)#' \
	    -e 's#"port": "clk_cfg", "period_ns": 2.352, "target_ns": 2.352#"port": "clk_cfg", "period_ns": $(GRADE_CFG_NS), "target_ns": $(GRADE_CFG_NS)#' \
	    $(PROJECT_ROOT)/design.json > $(GRADE_SRC)/design.json
	grep -q '"clk_core", "period_ns": $(GRADE_CORE_NS)' $(GRADE_SRC)/design.json
	grep -q '"clk_cfg", "period_ns": $(GRADE_CFG_NS)' $(GRADE_SRC)/design.json
	rm -rf $(GRADE_DIR)/faults
	mkdir -p $(GRADE_DIR)/faults
	for fault in $(PROJECT_ROOT)/tests/cases/faults/eco1_*.patch; do \
	    sed 's#build/eco1/src/#$(GRADE_SRC_RELATIVE)/#g' $$fault > $(GRADE_DIR)/faults/$$(basename $$fault); \
	done
	for fault in $(GRADE_RTL_FAULTS); do \
	    sed 's#^\(---\|+++\) \([ab]\)/rtl/#\1 \2/$(GRADE_SRC_RELATIVE)/rtl/#' $(PROJECT_ROOT)/tests/cases/faults/$$fault.patch \
	        > $(GRADE_DIR)/faults/$$fault.patch; \
	    grep -q '^+++ b/$(GRADE_SRC_RELATIVE)/rtl/' $(GRADE_DIR)/faults/$$fault.patch || exit 1; \
	done

# TESTBENCH ON THE GRADE'S COPY
# Continuous integration runs the bench alone; grade-bench adds coverage and mutants.
grade-bench: grade-src
	$(SIGNOFF) run $(GRADE_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(GRADE_DIR)/signoff/bench

grade-ci-bench:
	test -f $(GRADE_SRC)/design.json || $(MAKE) -f $(firstword $(MAKEFILE_LIST)) grade-src
	$(SIGNOFF) run $(GRADE_CONFIG) -j $(THREADS) --only lock,design,bench --out $(GRADE_DIR)/signoff/ci

# PROJECT CHECKS AT THE GRADE'S PERIOD
# The checks with a clk_core period of their own run on the grade's copy at the grade's period,
# each in its own folder under the grade's build folder. The copy is named by its path from the
# project's root, as its design description names its files.
GRADE_DESIGN := $(GRADE_SRC_RELATIVE)/design.json
GRADE_CORE_PS := $(shell awk 'BEGIN { printf "%d", $(GRADE_CORE_NS) * 1000 + 0.5 }')
GRADE_RESET_START_CASES := tests/cases/reset_start_1g.cases
GRADE_CHECKS = test -f $(GRADE_DESIGN) || { echo "FAIL: no grade copy at $(GRADE_DESIGN), run make grade-src"; exit 1; }

.PHONY: grade-clock-ctrl-bench grade-reset-start grade-sync-jitter-bench grade-mutant-trial grade-xcheck

grade-clock-ctrl-bench:
	@$(GRADE_CHECKS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) clock-ctrl-bench CLOCK_CTRL_CORE_PERIOD_PS=$(GRADE_CORE_PS) \
	    CLOCK_CTRL_RTL=$(GRADE_SRC_RELATIVE)/rtl CLOCK_CTRL_BUILD=$(GRADE_DIR)/clockctrl

# The same bench on the clocking cells of the grade's routed netlist, with its SDF delays
GRADE_CLOCK_CTRL_NETLIST_ARGS = CLOCK_CTRL_CORE_PERIOD_PS=$(GRADE_CORE_PS) CLOCK_CTRL_LAYOUT=$(GRADE_RESULTS_DIR)/6_final \
    CLOCK_CTRL_CONSTRAINTS=$(GRADE_SRC)/constraints CLOCK_CTRL_NETLIST_DIR=$(GRADE_DIR)/clockctrl_netlist

.PHONY: grade-clock-ctrl-netlist grade-clock-ctrl-netlist-case
grade-clock-ctrl-netlist:
	@$(GRADE_CHECKS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) clock-ctrl-netlist $(GRADE_CLOCK_CTRL_NETLIST_ARGS)

grade-clock-ctrl-netlist-case:
	@$(GRADE_CHECKS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) clock-ctrl-netlist-case $(GRADE_CLOCK_CTRL_NETLIST_ARGS)

grade-reset-start:
	@$(GRADE_CHECKS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) reset-start RESET_START_DESIGN=$(GRADE_DESIGN) \
	    RESET_START_PERIOD_NS=$(GRADE_CORE_NS) RESET_START_BUILD=$(GRADE_DIR)/tests/reset_start \
	    RESET_START_CASE_FILE=$(GRADE_RESET_START_CASES)

grade-sync-jitter-bench:
	@$(GRADE_CHECKS)
	$(MAKE) -f tb/sync_jitter.mk sync-jitter-bench SYNC_JITTER_DESIGN=$(GRADE_DESIGN) \
	    SYNC_JITTER_PERIOD_NS=$(GRADE_CORE_NS) SYNC_JITTER_BUILD=$(GRADE_DIR)/sync_jitter

grade-mutant-trial:
	@$(GRADE_CHECKS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) mutant-trial MUTANT_TRIAL_DESIGN=$(GRADE_DESIGN) \
	    MUTANT_TRIAL_PERIOD_NS=$(GRADE_CORE_NS) MUTANT_TRIAL_BUILD=$(GRADE_DIR)/mutant_trial

grade-xcheck:
	@$(GRADE_CHECKS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) xcheck XCHECK_DESIGN=$(PROJECT_ROOT)/$(GRADE_DESIGN) \
	    CORE_CLK_PERIOD=$(GRADE_CORE_PS) CHECKS_DIR=$(GRADE_DIR)/checks

# SYNTHESIS AND LAYOUT OF THE GRADE
# The grade is a new implementation: its copy is synthesized at the grade's periods by the copy's
# own synthesis script and laid out by the release's flow in a folder and flow variant of its own,
# with the grade's flow configuration and constraints.
GRADE_BUILD_ARGS = BUILD_DIR=$(GRADE_DIR) RTL_DIR=$(GRADE_SRC)/rtl CONSTRAINTS_DIR=$(GRADE_SRC)/constraints \
    SYNTH_TCL=$(GRADE_SRC)/tools/synth.tcl FLOW_VARIANT=grade FLOW_CONFIG=$(PROJECT_ROOT)/grade/config.mk
GRADE_MAKE = $(MAKE) --no-print-directory -C $(PROJECT_ROOT) -f $(firstword $(MAKEFILE_LIST)) $(GRADE_BUILD_ARGS)
GRADE_FLOW_DIR := $(GRADE_DIR)/flow
GRADE_RESULTS_DIR := $(GRADE_FLOW_DIR)/results/asap7/bream_ftc/grade

.PHONY: grade-synth grade-equiv grade-place grade-final grade-checks

grade-synth:
	@$(GRADE_CHECKS)
	$(GRADE_MAKE) synth

grade-equiv:
	$(GRADE_MAKE) equiv

grade-place:
	$(GRADE_MAKE) place
	$(GRADE_MAKE) placed-def

grade-final:
	$(GRADE_MAKE) final

# PROJECT CHECKS ON THE GRADE'S LAYOUT
# The release's checks read the grade's final layout, its constraints and its design description,
# at the grade's period. The placed-timing margin of mode-timing is 5% of the grade's core period.
GRADE_MODE_WNS_LIMIT := 50
GRADE_CHECK_ARGS = CORE_CLK_PERIOD=$(GRADE_CORE_PS) XCHECK_DESIGN=$(PROJECT_ROOT)/$(GRADE_DESIGN) \
    MODE_WNS_LIMIT=$(GRADE_MODE_WNS_LIMIT)

.PHONY: grade-project-checks grade-mode-timing grade-clock-report grade-scan-shift grade-views grade-worst-paths \
    grade-event-ports grade-event-ports-case grade-equiv-place grade-check-floorplan grade-early grade-hold-table grade-drop-map grade-drop-map-case

grade-project-checks:
	@$(GRADE_CHECKS)
	$(GRADE_MAKE) project-checks $(GRADE_CHECK_ARGS)

grade-mode-timing:
	$(GRADE_MAKE) mode-timing $(GRADE_CHECK_ARGS)

grade-clock-report:
	$(GRADE_MAKE) clock-report $(GRADE_CHECK_ARGS)

grade-scan-shift:
	$(GRADE_MAKE) scan-shift $(GRADE_CHECK_ARGS)

# HAND-OFF VIEWS OF THE GRADE
# The views check holds the port models to the grade's budgets: the external delay in ps that
# the top takes of each port group's period, and the least one for the inputs' hold.
GRADE_VIEWS_BUDGETS = \
    "tap inputs" {tap_a_data* tap_a_type* tap_a_valid tap_b_data* tap_b_type* tap_b_valid} input clk_tap 510 60 \
    "tap ready" {tap_a_ready tap_b_ready} output clk_tap 575 {} \
    "event outputs" {evt_data* evt_valid} output clk_core 450 {} \
    "event ready" {evt_ready} input clk_core 400 400 \
    "AXI inputs" {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready} input clk_cfg 1000 1000 \
    "AXI outputs" {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid} output clk_cfg 1000 {}

grade-views:
	$(GRADE_MAKE) views VIEWS_FLOW_DIR=$(GRADE_FLOW_DIR) VIEWS_CHAINS=$(GRADE_RESULTS_DIR)/bream_ftc.scan_chains \
	    VIEWS_RELEASE=1.2 VIEWS_BUDGETS='$(GRADE_VIEWS_BUDGETS)'

# WORST PATHS OF THE GRADE'S SIGN-OFF RUN
GRADE_SIGNOFF_RUN ?= $(BUILD_DIR)/signoff/bream_ftc_1g

grade-worst-paths:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) worst-paths WORST_PATHS_RUN=$(GRADE_SIGNOFF_RUN) \
	    WORST_PATHS_OUT=$(GRADE_DIR)/worst_paths/worst_paths.rst WORST_PATHS_TITLE="Worst timing paths of the 1.0 GHz grade"

grade-event-ports:
	$(GRADE_MAKE) event-ports $(GRADE_CHECK_ARGS)

grade-event-ports-case:
	$(GRADE_MAKE) event-ports-case $(GRADE_CHECK_ARGS)

grade-equiv-place:
	$(GRADE_MAKE) equiv-place

grade-check-floorplan:
	$(GRADE_MAKE) check-floorplan

grade-early:
	$(GRADE_MAKE) early SIGNOFF_CONFIG=$(GRADE_CONFIG)

# WORST HOLD AND STATIC DROP OF THE GRADE'S SIGN-OFF RUN
grade-hold-table:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) hold-table HOLD_TABLE_RUN=$(GRADE_SIGNOFF_RUN) \
	    HOLD_TABLE_OUT=$(GRADE_DIR)/worst_paths/hold_table.rst

GRADE_DROP_MAP ?= $(GRADE_DIR)/drop_map.png
GRADE_LIMITS := $(PROJECT_ROOT)/signoff/bream_ftc_1g.limits.toml

grade-drop-map:
	@rm -f $(GRADE_DROP_MAP) $(GRADE_DIR)/strap_currents.txt
	@mkdir -p $(dir $(GRADE_DROP_MAP)) $(GRADE_DIR)
	python3 $(PROJECT_ROOT)/scripts/drop_map.py $(GRADE_SIGNOFF_RUN) $(GRADE_DROP_MAP) $(GRADE_DIR)/strap_currents.txt \
	    --limits $(GRADE_LIMITS)

# The map must fail on a copy of the run whose VDD drop list is cut off in the middle of a line.
# The copy links every other input of the run.
GRADE_DROP_MAP_CASE_DIR = $(GRADE_DIR)/drop_map_case

grade-drop-map-case:
	@rm -rf $(GRADE_DROP_MAP_CASE_DIR)
	@mkdir -p $(GRADE_DROP_MAP_CASE_DIR)/run/ir
	@run=$(abspath $(GRADE_SIGNOFF_RUN)); copy=$(GRADE_DROP_MAP_CASE_DIR)/run; \
	test -f $$run/ir/VDD.voltage.csv || { echo "FAIL drop map case: no VDD drop list in $$run"; exit 1; }; \
	ln -s $$run/layout $$run/macros $$copy/; \
	for file in VDD.current.csv VSS.voltage.csv VSS.current.csv; do ln -s $$run/ir/$$file $$copy/ir/$$file; done; \
	sed -f $(PROJECT_ROOT)/tests/cases/drop_map_truncated.sed $$run/ir/VDD.voltage.csv > $$copy/ir/VDD.voltage.csv; \
	! cmp -s $$run/ir/VDD.voltage.csv $$copy/ir/VDD.voltage.csv || { echo "FAIL drop map case: the edit changed nothing"; exit 1; }; \
	if python3 $(PROJECT_ROOT)/scripts/drop_map.py $$copy $(GRADE_DROP_MAP_CASE_DIR)/drop_map.png \
	    $(GRADE_DROP_MAP_CASE_DIR)/strap_currents.txt --limits $(GRADE_LIMITS) > $(GRADE_DROP_MAP_CASE_DIR)/drop_map.log 2>&1; then \
	    echo "FAIL drop map case: the cut drop list passed"; exit 1; \
	fi; \
	grep -q "VDD.voltage.csv: line 60000 is not a full voltage record" $(GRADE_DROP_MAP_CASE_DIR)/drop_map.log \
	    || { cat $(GRADE_DROP_MAP_CASE_DIR)/drop_map.log; echo "FAIL drop map case: the failure does not name the cut line"; exit 1; }; \
	test ! -e $(GRADE_DROP_MAP_CASE_DIR)/drop_map.png || { echo "FAIL drop map case: a map was written"; exit 1; }; \
	echo "PASS drop map case: $$(tail -1 $(GRADE_DROP_MAP_CASE_DIR)/drop_map.log)"

# PICTURE OF THE GRADE'S ROUTED LAYOUT
grade-picture:
	QT_QPA_PLATFORM=offscreen $(GRADE_MAKE) routed-picture -o final -o route
	convert $(GRADE_FLOW_DIR)/route.png -resize 1000x -colors 256 $(GRADE_FLOW_DIR)/route_small.png
