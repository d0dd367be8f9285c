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
GRADE_RTL_FAULTS := three_capture_pulses binary_pointers core_reset_empties_fifo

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
