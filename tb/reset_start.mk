RESET_START_BUILD ?= $(or $(BUILD_DIR),build)/tests/reset_start
RESET_START_SEEDS ?= 1 2 3 4
RESET_START_TIMEOUT ?= 300
RESET_START_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# The design description names the sources and the bench, which runs at this clk_core period.
RESET_START_DESIGN ?= design.json
RESET_START_PERIOD_NS ?= 1.176

# RESET CASES
# ORDER:FALL_CORE:FALL_TAP:FALL_CFG in ns after the random start, each reset low for exactly its
# minimum length. ORDER names the assertion order, then the release order, as the bench prints
# it, and every case overlaps all three resets. The last case is cfg_rst_n alone, which the core
# and tap resets then follow together. Each clk_core period has its own list, written by
# tests/cases/reset_start_cases.py, so that every fall and rise keeps 60 ps from every clock edge.
RESET_START_CASE_FILE ?= tests/cases/reset_start.cases
RESET_START_CASES ?= $(shell grep -v '^\#' $(RESET_START_CASE_FILE))

.PHONY: reset-start

# Every flop and SRAM of the design starts at random, once for each seed and case.
reset-start:
	@mkdir -p $(RESET_START_BUILD)
	@SIM_RUN="$(SIM_RUN)" SIM_RANDOM="$(call SIM_RANDOM_START_UNCHECKED,@SEED@,bream_ftc)" \
	    CELL_MODEL_DIR=$(RESET_START_CELLS) SEEDS="$(RESET_START_SEEDS)" THREADS=$(or $(THREADS),1) \
	    TIMEOUT_S=$(RESET_START_TIMEOUT) DESIGN_JSON=$(abspath $(RESET_START_DESIGN)) PERIOD_NS=$(RESET_START_PERIOD_NS) \
	    $(PROJECT_ROOT)/scripts/reset_start.sh $(RESET_START_BUILD) $(RESET_START_CASES) \
	    | tee $(RESET_START_BUILD)/reset_start.rpt; \
	grep -q '^PASS reset start' $(RESET_START_BUILD)/reset_start.rpt
