TAP_RESET_BUILD ?= $(or $(BUILD_DIR),build)/tests/tap_reset
TAP_RESET_DESIGN ?= design.json
TAP_RESET_SEED ?= 1
TAP_RESET_RESETS ?= 24
TAP_RESET_TIMEOUT ?= 120
TAP_RESET_THREADS ?= 1
TAP_RESET_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
PYTHON ?= python3

# The clk_core period of the design description unless given
TAP_RESET_PERIOD_NS ?= $(shell $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
    print("%.3f" % [c["period_ns"] for c in d["clocks"] if c["port"] == "clk_core"][0])' $(TAP_RESET_DESIGN) 2>/dev/null)

# An edited ftc_ingress.sv that takes the place of the design's own
TAP_RESET_INGRESS ?=

# Further plusargs for the bench
TAP_RESET_ARGS ?=

.PHONY: tap-reset-bench tap-reset-bench-case

# The bench runs on the files of the design description, with the kit cells that the clocking
# wrappers instantiate, the SRAM models beside the description and its reference package.
tap-reset-bench:
	@test -f $(TAP_RESET_DESIGN) || { echo "FAIL tap reset bench: no design description $(TAP_RESET_DESIGN)"; exit 1; }
	@echo "$(TAP_RESET_PERIOD_NS)" | grep -Eq '^[0-9]+\.[0-9]+$$' \
	    || { echo "FAIL tap reset bench: clk_core period '$(TAP_RESET_PERIOD_NS)' is not a number of ns"; exit 1; }
	@test -z "$(TAP_RESET_INGRESS)" || test -f "$(TAP_RESET_INGRESS)" \
	    || { echo "FAIL tap reset bench: no ingress file $(TAP_RESET_INGRESS)"; exit 1; }
	@mkdir -p $(TAP_RESET_BUILD)
	@cd $(TAP_RESET_BUILD) && rm -f cells.v design.list bench.list files.f tap_reset.log tap_reset.rpt

	@# SOURCES
	@$(PROJECT_ROOT)/scripts/cell_models.sh $(TAP_RESET_CELLS) R > $(TAP_RESET_BUILD)/cells.v \
	    || { echo "FAIL tap reset bench: no cell models from $(TAP_RESET_CELLS)"; exit 1; }
	@$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"]))' \
	    $(TAP_RESET_DESIGN) > $(TAP_RESET_BUILD)/design.list \
	    && $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["bench"]["files"]))' \
	    $(TAP_RESET_DESIGN) > $(TAP_RESET_BUILD)/bench.list \
	    || { echo "FAIL tap reset bench: no file lists in $(TAP_RESET_DESIGN)"; exit 1; }
	@models=$(abspath $(dir $(TAP_RESET_DESIGN)))/models; \
	{ \
	    echo $(TAP_RESET_BUILD)/cells.v; \
	    echo $$models/fakeregfile_64x64.sv; \
	    echo $$models/fakeregfile_128x64.sv; \
	    sed "s|^|$(PROJECT_ROOT)/|" $(TAP_RESET_BUILD)/design.list \
	        | awk -v ingress="$(abspath $(TAP_RESET_INGRESS))" '{ if (ingress != "" && /\/ftc_ingress\.sv$$/) print ingress; else print }'; \
	    grep '/ftc_ref_pkg\.sv$$' $(TAP_RESET_BUILD)/bench.list | sed "s|^|$(PROJECT_ROOT)/|"; \
	    echo $(PROJECT_ROOT)/tb/tap_reset_tb.sv; \
	} > $(TAP_RESET_BUILD)/files.f; \
	for file in $$(cat $(TAP_RESET_BUILD)/files.f); do \
	    test -f $$file || { echo "FAIL tap reset bench: no file $$file"; exit 1; }; \
	done; \
	grep -q '/ftc_ref_pkg\.sv$$' $(TAP_RESET_BUILD)/files.f \
	    || { echo "FAIL tap reset bench: no reference package in $(TAP_RESET_DESIGN)"; exit 1; }; \
	[ -z "$(TAP_RESET_INGRESS)" ] || grep -qx "$(abspath $(TAP_RESET_INGRESS))" $(TAP_RESET_BUILD)/files.f \
	    || { echo "FAIL tap reset bench: no ftc_ingress.sv in $(TAP_RESET_DESIGN) to replace"; exit 1; }

	@# RUN
	@started=$$(date +%s); \
	timeout $(TAP_RESET_TIMEOUT) $(SIM_RUN) -f $(TAP_RESET_BUILD)/files.f --top tap_reset_tb --seed $(TAP_RESET_SEED) \
	    $(call SIM_THREADS,$(TAP_RESET_THREADS)) +seed=$(TAP_RESET_SEED) +resets=$(TAP_RESET_RESETS) \
	    +period_ns=$(TAP_RESET_PERIOD_NS) $(TAP_RESET_ARGS) > $(TAP_RESET_BUILD)/tap_reset.log 2>&1; \
	status=$$?; \
	elapsed=$$(( $$(date +%s) - started )); \
	log=$(TAP_RESET_BUILD)/tap_reset.log; \
	{ \
	    grep -E '^(FAIL|TAP RESET|PASS tap reset bench)' $$log | head -60; \
	    reason=""; \
	    if [ $$status -eq 124 ]; then \
	        reason="time-out after $(TAP_RESET_TIMEOUT) s"; \
	    elif grep -q '^FAIL tap reset bench' $$log; then \
	        reason="the bench failed, simulator exit $$status"; \
	    elif [ $$status -ne 0 ]; then \
	        reason="simulator exit $$status: $$(grep -m1 -iE 'error|fatal' $$log)"; \
	    elif ! grep -q '^PASS tap reset bench' $$log; then \
	        reason="no PASS line"; \
	    elif grep -q '^FAIL' $$log; then \
	        reason="FAIL lines beside the PASS line"; \
	    fi; \
	    if [ -n "$$reason" ]; then \
	        echo "FAIL tap reset bench: $$reason, $(TAP_RESET_DESIGN) at $(TAP_RESET_PERIOD_NS) ns, $$elapsed s, log in $$log"; \
	    else \
	        echo "tap reset bench passed on $(TAP_RESET_DESIGN) at $(TAP_RESET_PERIOD_NS) ns in $$elapsed s"; \
	    fi; \
	} | tee $(TAP_RESET_BUILD)/tap_reset.rpt; \
	grep -q '^tap reset bench passed' $(TAP_RESET_BUILD)/tap_reset.rpt

# BAD INPUTS
# The ingress of the description's folder with the port's ready no longer gated by the tap
# domain's reset. The bench must fail on it with beats of both taps taken on the third clk_tap
# edge after the fall and with beats that have no event. With a beat on every edge throughout
# (no light traffic ahead of the resets) tap B's FIFO stays full, and the bench must fail its
# count of resets in which tap B took a beat on edge 2.
TAP_RESET_CASE_BUILD = $(TAP_RESET_BUILD)/ungated
TAP_RESET_DENSE_BUILD = $(TAP_RESET_BUILD)/dense
TAP_RESET_CASE_INGRESS = $(dir $(TAP_RESET_DESIGN))rtl/ftc_ingress.sv

tap-reset-bench-case:
	@test -f $(TAP_RESET_CASE_INGRESS) || { echo "FAIL tap reset case: no $(TAP_RESET_CASE_INGRESS)"; exit 1; }
	@rm -rf $(TAP_RESET_CASE_BUILD)
	@mkdir -p $(TAP_RESET_CASE_BUILD)
	@sed -f tests/cases/tap_ready_ungated.sed $(TAP_RESET_CASE_INGRESS) > $(TAP_RESET_CASE_BUILD)/ftc_ingress.sv
	@! cmp -s $(TAP_RESET_CASE_INGRESS) $(TAP_RESET_CASE_BUILD)/ftc_ingress.sv \
	    || { echo "FAIL tap reset case: the edit changed nothing in $(TAP_RESET_CASE_INGRESS)"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) tap-reset-bench \
	    TAP_RESET_BUILD=$(TAP_RESET_CASE_BUILD) TAP_RESET_INGRESS=$(TAP_RESET_CASE_BUILD)/ftc_ingress.sv \
	    > $(TAP_RESET_CASE_BUILD)/case.out 2>&1; then \
	    cat $(TAP_RESET_CASE_BUILD)/case.out; echo "FAIL tap reset case: the bench passed on the ungated ready"; exit 1; \
	fi; \
	out=$(TAP_RESET_CASE_BUILD)/case.out; \
	grep -E '^TAP RESET|^FAIL tap reset bench' $$out; \
	edge=$$(grep -m1 'taken on clk_tap edge 3 after tap_rst_n fell, with tap_rst_n still low' $$out); \
	lost=$$(grep -m1 'clk_tap edge 3 after the fall) has no event' $$out); \
	[ -n "$$edge" ] || { tail -5 $$out; echo "FAIL tap reset case: no beat taken on edge 3 reported"; exit 1; }; \
	[ -n "$$lost" ] || { tail -5 $$out; echo "FAIL tap reset case: no beat taken on edge 3 reported lost"; exit 1; }; \
	for tap in A B; do \
	    late=$$(sed -n "s/^TAP RESET tap $$tap: .*, \([0-9]*\) on edge 3 or later with tap_rst_n low.*/\1/p" $$out); \
	    [ -n "$$late" ] && [ "$$late" -gt 0 ] \
	        || { echo "FAIL tap reset case: tap $$tap took no beat on edge 3 ('$$late')"; exit 1; }; \
	done; \
	grep -q '^TAP RESET events:' $$out && grep -q '^FAIL tap reset bench: [0-9]* failed check' $$out \
	    || { tail -5 $$out; echo "FAIL tap reset case: the bench did not finish with its own verdict"; exit 1; }; \
	echo "PASS tap reset case: $$edge"; \
	echo "PASS tap reset case: $$lost"
	@rm -rf $(TAP_RESET_DENSE_BUILD)
	@mkdir -p $(TAP_RESET_DENSE_BUILD)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) tap-reset-bench \
	    TAP_RESET_BUILD=$(TAP_RESET_DENSE_BUILD) TAP_RESET_ARGS=+sparse_percent=100 \
	    > $(TAP_RESET_DENSE_BUILD)/case.out 2>&1; then \
	    cat $(TAP_RESET_DENSE_BUILD)/case.out; echo "FAIL tap reset case: the bench passed with a beat on every edge throughout"; exit 1; \
	fi; \
	out=$(TAP_RESET_DENSE_BUILD)/case.out; \
	short=$$(grep -m1 'tap B took a beat on edge 2 in [0-9]* of [0-9]* resets, at least three in four needed' $$out); \
	[ -n "$$short" ] || { tail -5 $$out; echo "FAIL tap reset case: tap B's short count on edge 2 not reported"; exit 1; }; \
	echo "PASS tap reset case: $$short"

# OTHER CONFIGURATIONS
# Each copy of the sources runs the bench at the clk_core period of its own description.
TAP_RESET_COPIES := eco1 grade holes3 lp

.PHONY: $(addsuffix -tap-reset-bench,$(TAP_RESET_COPIES))

$(addsuffix -tap-reset-bench,$(TAP_RESET_COPIES)): %-tap-reset-bench:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) tap-reset-bench \
	    TAP_RESET_DESIGN=build/$*/src/design.json TAP_RESET_BUILD=$(BUILD_DIR)/$*/tests/tap_reset
