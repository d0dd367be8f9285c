# CLOCK-GATED RELEASE
# Release 1.1's function at 850 MHz with its SRAM ports and enabled register groups on gated
# clocks. The copy of the sources holds release 1.1's patches and lp/rtl.patch, and is built in
# build/lp with a sign-off configuration of its own.
LP_DIR := $(BUILD_DIR)/lp
LP_SRC := $(LP_DIR)/src
LP_CONFIG := signoff/bream_ftc_lp.toml
LP_SRC_RELATIVE := build/lp/src
LP_PATCH := $(PROJECT_ROOT)/lp/rtl.patch
# Faults of release 1.0's RTL that the configuration plants in the copy
LP_RTL_FAULTS := three_capture_pulses binary_pointers core_reset_empties_fifo evt_valid_held_in_reset

.PHONY: lp-src lp-bench lp-ci-bench

lp-src:
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)/tools
	cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/tb $(PROJECT_ROOT)/models $(PROJECT_ROOT)/constraints $(LP_SRC)/
	cp $(PROJECT_ROOT)/tools/synth.tcl $(LP_SRC)/tools/
	for patch in $(ECO1_PATCHES) $(LP_PATCH); do \
	    patch -d $(LP_SRC) -p1 --no-backup-if-mismatch --forward --quiet < $$patch || exit 1; \
	done
	grep -q 'u_cg_' $(LP_SRC)/rtl/ftc_sb_ram.sv
	sed -e 's#"\(rtl\|tb\|models\)/#"$(LP_SRC_RELATIVE)/\1/#g' $(PROJECT_ROOT)/design.json > $(LP_SRC)/design.json
	rm -rf $(LP_DIR)/faults
	mkdir -p $(LP_DIR)/faults
	for fault in $(PROJECT_ROOT)/tests/cases/faults/eco1_*.patch; do \
	    sed 's#build/eco1/src/#$(LP_SRC_RELATIVE)/#g' $$fault > $(LP_DIR)/faults/$$(basename $$fault); \
	done
	for fault in $(LP_RTL_FAULTS); do \
	    sed 's#^\(---\|+++\) \([ab]\)/rtl/#\1 \2/$(LP_SRC_RELATIVE)/rtl/#' $(PROJECT_ROOT)/tests/cases/faults/$$fault.patch \
	        > $(LP_DIR)/faults/$$fault.patch; \
	    grep -q '^+++ b/$(LP_SRC_RELATIVE)/rtl/' $(LP_DIR)/faults/$$fault.patch || exit 1; \
	done
	for fault in $(wildcard $(PROJECT_ROOT)/tests/cases/faults/lp_*.patch); do \
	    cp $$fault $(LP_DIR)/faults/ || exit 1; \
	done

# TESTBENCH ON THE GATED COPY
# Continuous integration runs the bench alone; lp-bench adds coverage and mutants.
lp-bench: lp-src
	$(SIGNOFF) run $(LP_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(LP_DIR)/signoff/bench

lp-ci-bench:
	test -f $(LP_SRC)/design.json || $(MAKE) -f $(firstword $(MAKEFILE_LIST)) lp-src
	$(SIGNOFF) run $(LP_CONFIG) -j $(THREADS) --only lock,design,bench --out $(LP_DIR)/signoff/ci

# PROJECT CHECKS ON THE GATED COPY
# The checks with a clk_core period of their own run on the copy at the release's 1.176 ns, each
# in its own folder under build/lp. The copy is named by its path from the project's root, as its
# design description names its files.
LP_DESIGN := $(LP_SRC_RELATIVE)/design.json
LP_CORE_NS := 1.176
LP_CORE_PS := 1176
LP_RESET_START_CASES := tests/cases/reset_start.cases
LP_CHECKS = test -f $(LP_DESIGN) || { echo "FAIL: no gated copy at $(LP_DESIGN), run make lp-src"; exit 1; }

.PHONY: lp-xcheck lp-reset-start lp-sync-jitter-bench lp-clock-ctrl-bench

lp-xcheck:
	@$(LP_CHECKS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) xcheck XCHECK_DESIGN=$(PROJECT_ROOT)/$(LP_DESIGN) \
	    CORE_CLK_PERIOD=$(LP_CORE_PS) CHECKS_DIR=$(LP_DIR)/checks

lp-reset-start:
	@$(LP_CHECKS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) reset-start RESET_START_DESIGN=$(LP_DESIGN) \
	    RESET_START_PERIOD_NS=$(LP_CORE_NS) RESET_START_BUILD=$(LP_DIR)/tests/reset_start \
	    RESET_START_CASE_FILE=$(LP_RESET_START_CASES)

lp-sync-jitter-bench:
	@$(LP_CHECKS)
	$(MAKE) -f tb/sync_jitter.mk sync-jitter-bench SYNC_JITTER_DESIGN=$(LP_DESIGN) \
	    SYNC_JITTER_PERIOD_NS=$(LP_CORE_NS) SYNC_JITTER_BUILD=$(LP_DIR)/sync_jitter

lp-clock-ctrl-bench:
	@$(LP_CHECKS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) clock-ctrl-bench CLOCK_CTRL_CORE_PERIOD_PS=$(LP_CORE_PS) \
	    CLOCK_CTRL_RTL=$(LP_SRC_RELATIVE)/rtl CLOCK_CTRL_BUILD=$(LP_DIR)/clockctrl
