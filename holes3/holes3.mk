# DERIVATIVE WITH THREE OPEN HOLES PER FLOW
# Release 1.1's function at 850 MHz with HOLES = 3: four flow, six hole and four FIFO register
# files in an outline of its own. The derivative's copy of the sources holds release 1.1's
# patches and the derivative's own (holes3/*.patch), which set HOLES to 3 in the RTL and in the
# bench and its reference model, and add the bench's hole-table cases to test=directed. It is
# built in build/holes3 with its own flow settings.
HOLES3_DIR := $(BUILD_DIR)/holes3
HOLES3_SRC := $(HOLES3_DIR)/src
HOLES3_CONFIG := signoff/bream_ftc_holes3.toml
HOLES3_SRC_RELATIVE := build/holes3/src
HOLES3_PATCHES := $(PROJECT_ROOT)/holes3/rtl.patch $(wildcard $(PROJECT_ROOT)/holes3/tb*.patch)

.PHONY: holes3-src holes3-bench holes3-ci-bench

holes3-src:
	rm -rf $(HOLES3_SRC)
	mkdir -p $(HOLES3_SRC)/tools
	cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/tb $(PROJECT_ROOT)/models $(PROJECT_ROOT)/constraints $(HOLES3_SRC)/
	cp $(PROJECT_ROOT)/tools/synth.tcl $(HOLES3_SRC)/tools/
	for patch in $(ECO1_PATCHES) $(HOLES3_PATCHES); do \
	    patch -d $(HOLES3_SRC) -p1 --no-backup-if-mismatch --forward --quiet < $$patch || exit 1; \
	done
	grep -q 'parameter int HOLES = 3' $(HOLES3_SRC)/rtl/bream_ftc.sv
	grep -q 'localparam int HOLES = 3' $(HOLES3_SRC)/tb/bream_ftc_tb.sv
	sed -e 's#"\(rtl\|tb\|models\)/#"$(HOLES3_SRC_RELATIVE)/\1/#g' $(PROJECT_ROOT)/design.json > $(HOLES3_SRC)/design.json
	rm -rf $(HOLES3_DIR)/faults
	mkdir -p $(HOLES3_DIR)/faults
	for fault in $(PROJECT_ROOT)/tests/cases/faults/eco1_*.patch; do \
	    sed 's#build/eco1/src/#$(HOLES3_SRC_RELATIVE)/#g' $$fault > $(HOLES3_DIR)/faults/$$(basename $$fault); \
	done

# TESTBENCH AT HOLES = 3
# Continuous integration runs the bench alone; holes3-bench adds coverage and mutants.
holes3-bench: holes3-src
	$(SIGNOFF) run $(HOLES3_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(HOLES3_DIR)/signoff/bench

holes3-ci-bench:
	test -f $(HOLES3_SRC)/design.json || $(MAKE) -f $(firstword $(MAKEFILE_LIST)) holes3-src
	$(SIGNOFF) run $(HOLES3_CONFIG) -j $(THREADS) --only lock,design,bench --out $(HOLES3_DIR)/signoff/ci

# SYNTHESIS AND LAYOUT
# The copy is synthesized at the releases' constraints by its own copy of the synthesis script and
# laid out by the release's flow, with the derivative's outline and grid (holes3/config.mk), in a
# folder and flow variant of its own.
HOLES3_BUILD_ARGS = BUILD_DIR=$(HOLES3_DIR) RTL_DIR=$(HOLES3_SRC)/rtl CONSTRAINTS_DIR=$(HOLES3_SRC)/constraints \
    SYNTH_TCL=$(HOLES3_SRC)/tools/synth.tcl FLOW_VARIANT=holes3 FLOW_CONFIG=$(PROJECT_ROOT)/holes3/config.mk HOLES=3
HOLES3_MAKE = $(MAKE) --no-print-directory -C $(PROJECT_ROOT) -f $(firstword $(MAKEFILE_LIST)) $(HOLES3_BUILD_ARGS)
HOLES3_FLOW_DIR := $(HOLES3_DIR)/flow
HOLES3_RESULTS_DIR := $(HOLES3_FLOW_DIR)/results/asap7/bream_ftc/holes3
HOLES3_CHECKS = test -f $(HOLES3_SRC)/design.json || { echo "FAIL: no derivative copy at $(HOLES3_SRC), run make holes3-src"; exit 1; }

.PHONY: holes3-synth holes3-synth-units holes3-equiv holes3-place holes3-equiv-place holes3-check-floorplan \
    holes3-check-floorplan-case \
    holes3-early holes3-mode-timing holes3-picture

holes3-synth:
	@$(HOLES3_CHECKS)
	$(HOLES3_MAKE) synth

holes3-synth-units:
	@$(HOLES3_CHECKS)
	$(HOLES3_MAKE) synth-units

holes3-equiv:
	$(HOLES3_MAKE) equiv

holes3-place:
	$(HOLES3_MAKE) place
	$(HOLES3_MAKE) placed-def

holes3-equiv-place:
	$(HOLES3_MAKE) equiv-place

holes3-check-floorplan:
	$(HOLES3_MAKE) check-floorplan

holes3-check-floorplan-case:
	$(HOLES3_MAKE) check-floorplan-case PIN_ORDER_FILE=$(PROJECT_ROOT)/holes3/pin_order.txt

holes3-early:
	$(HOLES3_MAKE) early SIGNOFF_CONFIG=$(HOLES3_CONFIG)

# Placed setup by mode at SS with scan flops, clock gates, 5% OCV and the uncertainty; the
# allowed miss is 5% of the core period, as for the release.
holes3-mode-timing:
	$(HOLES3_MAKE) mode-timing MODE_PATH_COUNT=5

holes3-picture:
	$(HOLES3_MAKE) placed-picture
	convert $(HOLES3_FLOW_DIR)/place.png -resize 1000x -colors 256 $(HOLES3_FLOW_DIR)/place_small.png
