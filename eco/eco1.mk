# RELEASE 1.1: EVENT MASK AS A FUNCTIONAL ECO
# The release 1.0 sources stay as they are. The change is a set of patches in eco/, applied to a
# copy of the sources in ECO1_SRC, and a layout script that edits release 1.0's final database.
ECO1_DIR := $(BUILD_DIR)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard $(PROJECT_ROOT)/eco/*.patch))
ECO1_CONFIG := signoff/bream_ftc_eco1.toml
# The sign-off configuration names the copy by its path from the project's root.
ECO1_SRC_RELATIVE := build/eco1/src

.PHONY: eco1-src eco1-bench

# PATCHED COPY
# The copy holds everything that the synthesis script and the testbench read, and a design
# description whose paths lead into it.
eco1-src:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tools
	cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/tb $(PROJECT_ROOT)/models $(PROJECT_ROOT)/constraints $(ECO1_SRC)/
	cp $(PROJECT_ROOT)/tools/synth.tcl $(ECO1_SRC)/tools/
	for patch in $(ECO1_PATCHES); do \
	    patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --forward --quiet < $$patch || exit 1; \
	done
	sed -e 's#"\(rtl\|tb\|models\)/#"$(ECO1_SRC_RELATIVE)/\1/#g' $(PROJECT_ROOT)/design.json > $(ECO1_SRC)/design.json

# TESTBENCH ON THE PATCHED COPY
# Continuous integration runs the bench alone; eco1-bench adds coverage and mutants.
.PHONY: eco1-ci-bench
eco1-bench: eco1-src
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(ECO1_DIR)/signoff/bench

eco1-ci-bench:
	test -f $(ECO1_SRC)/design.json || $(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco1-src
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(THREADS) --only lock,design,bench --out $(ECO1_DIR)/signoff/ci

# LAYOUT
# The ECO runs in a work folder of its own, on a copy of release 1.0's final database, and the
# flow's final report and GDS stages then run on its result.
ECO1_FLOW_DIR := $(ECO1_DIR)/flow
ECO1_RESULTS_DIR := $(ECO1_FLOW_DIR)/results/asap7/bream_ftc/eco1
ECO1_FLOW_MAKE = $(FLOW_ROUTE_MAKE) WORK_HOME=$(ECO1_FLOW_DIR) FLOW_VARIANT=eco1
ECO1_DEF := $(ECO1_RESULTS_DIR)/6_final.def

.PHONY: eco1-layout eco1-final

eco1-layout:
	test -f $(FLOW_RESULTS_DIR)/6_final.odb || $(MAKE) -f $(firstword $(MAKEFILE_LIST)) final
	rm -rf $(ECO1_FLOW_DIR)
	mkdir -p $(ECO1_RESULTS_DIR)
	cp $(FLOW_RESULTS_DIR)/6_final.odb $(ECO1_RESULTS_DIR)/6_0_release.odb
	for stage in 6_0_release 6_1_fill; do cp $(FLOW_RESULTS_DIR)/6_final.sdc $(ECO1_RESULTS_DIR)/$$stage.sdc; done
	$(ECO1_FLOW_MAKE) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco1.tcl RUN_LOG_NAME_STEM=7_eco1 \
	    ECO1_CHAINS_IN=$(FLOW_RESULTS_DIR)/bream_ftc.scan_chains ECO1_CHAINS_OUT=$(ECO1_RESULTS_DIR)/bream_ftc.scan_chains \
	    ECO1_REPORT_DIR=$(ECO1_FLOW_DIR)/eco1
	test -f $(ECO1_RESULTS_DIR)/6_1_fill.odb

eco1-final: eco1-layout
	$(ECO1_FLOW_MAKE) do-6_report do-gds
	cp $(ECO1_RESULTS_DIR)/6_final.def $(ECO1_FLOW_DIR)/final.def
	cp $(ECO1_RESULTS_DIR)/6_final.gds $(ECO1_FLOW_DIR)/final.gds

# PICTURE
# The new cells are marked on the routed GDS.
ECO1_PICTURE ?= $(ECO1_FLOW_DIR)/eco1.png

.PHONY: eco1-picture
eco1-picture:
	$(OPEN_TOOL_RUN) RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco1_picture.tcl \
	    PICTURE_DEF=$(ECO1_FLOW_DIR)/final.def PICTURE_BOXES=$(ECO1_FLOW_DIR)/eco1_boxes.txt
	PICTURE_GDS=$(ECO1_FLOW_DIR)/final.gds PICTURE_BOXES=$(ECO1_FLOW_DIR)/eco1_boxes.txt PICTURE_FILE=$(ECO1_PICTURE) \
	    $(PYTHON_EXE) $(PROJECT_ROOT)/flow/eco1_picture.py
