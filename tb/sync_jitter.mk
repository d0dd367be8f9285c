SYNC_JITTER_BUILD ?= $(or $(BUILD_DIR),build)/sync_jitter
SYNC_JITTER_SEEDS ?= 1 2 3
SYNC_JITTER_TIMEOUT ?= timeout 300
PYTHON ?= python3
VERILATOR ?= verilator
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# The design's own bench, sources and runs from the design description, with the synchronizer
# model of tb/ftc_sync2_jitter.sv in place of the RTL's, so that a multi-bit crossing which is
# not Gray-coded shows as wrong data in the bench. Each run is repeated with every jitter seed,
# and takes the clk_core period last, as the sign-off runs of the bench do.
SYNC_JITTER_DESIGN ?= design.json
SYNC_JITTER_PERIOD_NS ?= 1.176
SYNC_JITTER_SOURCES := $(shell $(PYTHON) -c 'import json; d = json.load(open("$(SYNC_JITTER_DESIGN)")); \
    print(" ".join(d["files"] + d["bench"]["files"]))')
SYNC_JITTER_RUNS ?= $(shell $(PYTHON) -c 'import json; d = json.load(open("$(SYNC_JITTER_DESIGN)")); \
    print(" ".join(a.replace(" ", ",") for a in d["bench"]["plusargs"]))')
SYNC_JITTER_FILES := tb/ftc_sync2_jitter.sv $(filter-out %/ftc_sync2.sv,$(SYNC_JITTER_SOURCES)) \
    models/fakeregfile_64x64.sv models/fakeregfile_128x64.sv \
    $(foreach group,AO SIMPLE,$(CELL_MODELS)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
    $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: sync-jitter-bench
sync-jitter-bench:
	@rm -rf $(SYNC_JITTER_BUILD)
	@mkdir -p $(SYNC_JITTER_BUILD)
	@test -n "$(SYNC_JITTER_RUNS)" || { echo "FAIL sync jitter bench: no runs in $(SYNC_JITTER_DESIGN)"; exit 1; }
	@echo "$(SYNC_JITTER_PERIOD_NS)" | grep -Eq '^[0-9]+\.[0-9]+$$' \
	    || { echo "FAIL sync jitter bench: clk_core period '$(SYNC_JITTER_PERIOD_NS)' is not a number of ns"; exit 1; }
	@$(VERILATOR) --binary --timing -j $(or $(THREADS),4) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    --x-assign unique --x-initial unique --output-split 5000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	    --top-module bream_ftc_tb -Mdir $(SYNC_JITTER_BUILD)/verilator \
	    $(SYNC_JITTER_FILES) > $(SYNC_JITTER_BUILD)/verilate.log 2>&1 \
	    || { grep -A3 '%Error' $(SYNC_JITTER_BUILD)/verilate.log | head -20; echo "FAIL sync jitter bench: not built"; exit 1; }
	@failed=0; runs=0; total=0; \
	for seed in $(SYNC_JITTER_SEEDS); do \
	    for run in $(SYNC_JITTER_RUNS); do \
	        name=$$(echo "$$run" | tr -d '+'); \
	        log=$(SYNC_JITTER_BUILD)/$$name.jitter$$seed.log; \
	        $(SYNC_JITTER_TIMEOUT) $(SYNC_JITTER_BUILD)/verilator/Vbream_ftc_tb +jitter_seed=$$seed \
	            $$(echo "$$run" | tr ',' ' ') +period_ns=$(SYNC_JITTER_PERIOD_NS) > $$log 2>&1; \
	        status=$$?; \
	        held=$$(awk '/^JITTER .*u_(write|read)_sync/ { sum += $$7 } END { print sum + 0 }' $$log); \
	        runs=$$((runs + 1)); \
	        if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	            echo "PASS $$name, jitter seed $$seed: $$held late pointer bits taken old"; \
	        else \
	            echo "FAIL $$name, jitter seed $$seed: exit $$status, $$held late pointer bits taken old"; \
	            grep -m 3 -E '^FAIL|Error|Fatal|Assertion' $$log; \
	            failed=$$((failed + 1)); \
	        fi; \
	        total=$$((total + held)); \
	    done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL sync jitter bench: $$failed of $$runs runs failed"; exit 1; fi; \
	if [ $$total -eq 0 ]; then echo "FAIL sync jitter bench: no pointer bit was taken old"; exit 1; fi; \
	echo "PASS sync jitter bench: $$runs runs, $$total late pointer bits taken old, clk_core at $(SYNC_JITTER_PERIOD_NS) ns"
