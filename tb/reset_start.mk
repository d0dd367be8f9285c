RESET_START_BUILD ?= $(or $(BUILD_DIR),build)/tests/reset_start
RESET_START_SEEDS ?= 1 2 3 4
RESET_START_TIMEOUT ?= 300
RESET_START_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# RESET CASES
# ORDER:FALL_CORE:FALL_TAP:FALL_CFG in ns after the random start, each reset low for exactly its
# minimum length. ORDER names the assertion order, then the release order, as the bench prints
# it, and every case overlaps all three resets. The falls keep at least 60 ps from every clock
# edge. The last case is cfg_rst_n alone, which the core and tap resets then follow together.
RESET_START_CASES ?= \
    core=tap=cfg/core,tap,cfg:2.5:2.5:2.5 \
    cfg,core,tap/cfg,core,tap:13.9:15.4:0.2 \
    cfg,core,tap/core,cfg,tap:6.1:13.0:1.4 \
    cfg,core,tap/core,tap,cfg:1.05:2.5:0.15 \
    cfg,tap,core/cfg,core,tap:14.45:14.05:1.45 \
    cfg,tap,core/cfg,tap,core:15.1:13.05:0.15 \
    cfg,tap,core/core,cfg,tap:9.3:9.0:0.15 \
    cfg,tap,core/core,tap,cfg:5.5:5.05:1.45 \
    cfg,tap,core/tap,cfg,core:12.65:6.1:1.35 \
    cfg,tap,core/tap,core,cfg:3.6:1.35:0.15 \
    core,cfg,tap/core,cfg,tap:0.1:9.0:0.25 \
    core,cfg,tap/core,tap,cfg:1.1:3.6:2.6 \
    core,tap,cfg/core,tap,cfg:2.4:3.6:9.15 \
    tap,cfg,core/core,tap,cfg:1.6:1.1:1.35 \
    tap,cfg,core/tap,cfg,core:9.8:0.1:0.25 \
    tap,cfg,core/tap,core,cfg:2.25:0.15:1.4 \
    tap,core,cfg/core,tap,cfg:0.8:0.35:1.2 \
    tap,core,cfg/tap,core,cfg:4.85:2.5:9.2 \
    cfg/cfg:-:-:0.4

.PHONY: reset-start

# Every flop and SRAM of the design starts at random, once for each seed and case.
reset-start:
	@mkdir -p $(RESET_START_BUILD)
	@SIM_RUN="$(SIM_RUN)" SIM_RANDOM="$(call SIM_RANDOM_START_UNCHECKED,@SEED@,bream_ftc)" \
	    CELL_MODEL_DIR=$(RESET_START_CELLS) SEEDS="$(RESET_START_SEEDS)" THREADS=$(or $(THREADS),1) \
	    TIMEOUT_S=$(RESET_START_TIMEOUT) \
	    $(PROJECT_ROOT)/scripts/reset_start.sh $(RESET_START_BUILD) $(RESET_START_CASES) \
	    | tee $(RESET_START_BUILD)/reset_start.rpt; \
	grep -q '^PASS reset start' $(RESET_START_BUILD)/reset_start.rpt
