ACTIVITY_SRC ?= $(or $(BUILD_DIR),build)/lp/src
ACTIVITY_BUILD ?= $(or $(BUILD_DIR),build)/lp/activity
ACTIVITY_SPEC ?= doc/spec.rst
ACTIVITY_TIMEOUT ?= timeout 300
ACTIVITY_PERIOD_NS ?= 1.176
ACTIVITY_SEED ?= 1
PYTHON ?= python3
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# The gated copy's RTL, macro models, and its locked bench with the reference model, plus the
# monitor, which is bound into the top of the design. The locked bench runs its workload and
# random traffic with the monitor counting, and tb/activity_tb.sv runs the directed cases.
ACTIVITY_RTL = $(shell $(PYTHON) -c 'import json, os; d = json.load(open("$(ACTIVITY_SRC)/design.json")); \
    print(" ".join("$(ACTIVITY_SRC)/rtl/" + os.path.basename(f) for f in d["files"]))' 2>/dev/null)
ACTIVITY_COMMON = $(ACTIVITY_SRC)/models/fakeregfile_64x64.sv $(ACTIVITY_SRC)/models/fakeregfile_128x64.sv \
    $(foreach group,AO SIMPLE,$(CELL_MODELS)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
    $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(ACTIVITY_RTL) \
    $(ACTIVITY_SRC)/tb/ftc_ref_pkg.sv $(ACTIVITY_SRC)/tb/ftc_stim_pkg.sv tb/activity_monitor.sv
ACTIVITY_LOCKED_FILES = $(ACTIVITY_COMMON) $(ACTIVITY_SRC)/tb/bream_ftc_tb.sv
ACTIVITY_DIRECTED_FILES = $(ACTIVITY_COMMON) tb/activity_tb.sv
ACTIVITY_LOCKED_RUNS ?= test=workload test=random,seed=1 test=random,seed=2 test=directed test=axi
ACTIVITY_VERILATE = $(SIM_VERILATE) --binary --timing -j $(or $(THREADS),4) -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --x-assign unique --x-initial unique --output-split 5000 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: lp-activity-bench lp-activity-bench-case

# Every gate of the table in the specification's clock gating section, with X, i and n expanded
define ACTIVITY_SPEC_GATES
sed -n '/^Clock gating$$/,/^Late enables$$/p' $(ACTIVITY_SPEC) | grep -o '^``u_[^`]*``' | tr -d '`' \
    | awk '{ n = split($$0, parts, "X"); if (n > 1) { print parts[1] "a" parts[2]; print parts[1] "b" parts[2] } else print }' \
    | awk '/\[i\]/ { for (k = 0; k < 8; k++) { line = $$0; sub(/\[i\]/, "[" k "]", line); print line }; next } \
           /\[n\]/ { for (k = 0; k < 16; k++) { line = $$0; sub(/\[n\]/, "[" k "]", line); print line }; next } { print }' \
    | sort
endef

lp-activity-bench:
	@test -f $(ACTIVITY_SRC)/design.json || { echo "FAIL activity bench: no gated copy at $(ACTIVITY_SRC), run make lp-src"; exit 1; }
	@test -n "$(ACTIVITY_RTL)" || { echo "FAIL activity bench: no RTL files in $(ACTIVITY_SRC)/design.json"; exit 1; }
	@rm -rf $(ACTIVITY_BUILD)/locked $(ACTIVITY_BUILD)/directed $(ACTIVITY_BUILD)/*.log $(ACTIVITY_BUILD)/*.txt
	@mkdir -p $(ACTIVITY_BUILD)
	@$(ACTIVITY_SPEC_GATES) > $(ACTIVITY_BUILD)/spec_gates.txt
	@test -s $(ACTIVITY_BUILD)/spec_gates.txt || { echo "FAIL activity bench: no gate table in $(ACTIVITY_SPEC)"; exit 1; }
	@echo "$$(wc -l < $(ACTIVITY_BUILD)/spec_gates.txt) gates in the specification's table"

	@# BUILD
	@# A gate or enable that the specification names and the design lacks stops the build.
	@for top in locked directed; do \
	    if [ $$top = locked ]; then files="$(ACTIVITY_LOCKED_FILES)"; module=bream_ftc_tb; \
	    else files="$(ACTIVITY_DIRECTED_FILES)"; module=activity_tb; fi; \
	    $(ACTIVITY_VERILATE) --top-module $$module -Mdir $(ACTIVITY_BUILD)/$$top $$files \
	        > $(ACTIVITY_BUILD)/verilate_$$top.log 2>&1 \
	        || { grep -m 8 '%Error' $(ACTIVITY_BUILD)/verilate_$$top.log; \
	             echo "BENCH FAIL activity: the $$top bench was not built (a gate or signal of the specification not found in the design?)"; \
	             exit 1; }; \
	done

	@# RUNS
	@failed=""; \
	for run in $(ACTIVITY_LOCKED_RUNS) directed; do \
	    if [ $$run = directed ]; then \
	        binary=$(ACTIVITY_BUILD)/directed/Vactivity_tb; arguments="+seed=$(ACTIVITY_SEED)"; passes=1; name=directed; \
	    else \
	        binary=$(ACTIVITY_BUILD)/locked/Vbream_ftc_tb; arguments=$$(echo "+$$run" | sed 's/,/ +/g'); passes=2; \
	        name=$$(echo $$run | tr '=,' '__'); \
	    fi; \
	    log=$(ACTIVITY_BUILD)/$$name.log; \
	    $(ACTIVITY_TIMEOUT) $$binary $$arguments +period_ns=$(ACTIVITY_PERIOD_NS) > $$log 2>&1; \
	    status=$$?; \
	    reason=""; \
	    [ $$status -ne 124 ] || reason="time-out"; \
	    [ -n "$$reason" ] || [ $$status -eq 0 ] || reason="exit $$status"; \
	    [ -n "$$reason" ] || grep -q '^ACTIVITY .* gates monitored' $$log || reason="no gate report"; \
	    [ -n "$$reason" ] || ! grep -q 'BENCH FAIL' $$log || reason="BENCH FAIL"; \
	    [ -n "$$reason" ] || [ $$(grep -c '^BENCH PASS' $$log) -eq $$passes ] || reason="no BENCH PASS"; \
	    if [ -n "$$reason" ]; then \
	        echo "FAIL $$name: $$reason"; \
	        grep -E '^FAIL|%Error|Assertion' $$log | head -12 | sed 's/^/  /'; \
	        grep -E '^[0-9.]+ ns: ' $$log | head -4 | sed 's/^/  /'; \
	        failed="$$failed $$name"; \
	    else \
	        echo "PASS $$name"; \
	    fi; \
	done; \
	\
	grep -h '^ACTIVITY u_' $(ACTIVITY_BUILD)/*.log | awk '{ print $$2 }' | sort -u > $(ACTIVITY_BUILD)/monitored_gates.txt; \
	unlisted=$$(comm -13 $(ACTIVITY_BUILD)/spec_gates.txt $(ACTIVITY_BUILD)/monitored_gates.txt); \
	unmonitored=$$(comm -23 $(ACTIVITY_BUILD)/spec_gates.txt $(ACTIVITY_BUILD)/monitored_gates.txt); \
	for gate in $$unmonitored; do echo "FAIL gate $$gate of the specification is not monitored"; done; \
	for gate in $$unlisted; do echo "FAIL gate $$gate is monitored but not in the specification"; done; \
	[ -z "$$unlisted$$unmonitored" ] || failed="$$failed gate-list"; \
	\
	echo "gate pulses loads missing extra outside scan_edges scan_missing kind (sums over the runs)"; \
	grep -h '^ACTIVITY u_' $(ACTIVITY_BUILD)/*.log \
	    | awk '{ for (k = 3; k <= 9; k++) sum[$$2, k] += $$k; kind[$$2] = $$10; if (!($$2 in seen)) { seen[$$2] = 1; order[++count] = $$2 } } \
	      END { for (g = 1; g <= count; g++) { name = order[g]; line = name; for (k = 3; k <= 9; k++) line = line " " sum[name, k]; print "  " line " " kind[name] } }' \
	    | column -t | tee $(ACTIVITY_BUILD)/activity_table.txt; \
	if [ -n "$$failed" ]; then echo "BENCH FAIL activity:$$failed"; exit 1; fi; \
	echo "BENCH PASS activity: $$(wc -l < $(ACTIVITY_BUILD)/monitored_gates.txt) gates, runs $(ACTIVITY_LOCKED_RUNS) directed"

# BAD INPUTS
# Each case edits one RTL file of a scratch copy of the gated sources, and the bench must fail
# on it with the message listed.
#   count_term_dropped     a statistics counter's enable without its increment term
#   flow_read_unissued     the merge's busy flag without the flow read request, which the merge's own
#                          assertion stops at the first flow read with both taps idle
#   trim_unwritten         the hole write flag without the trims
#   rtt_start_unwritten    the hole write flag without the RTT sample start
#   record_gate_open       the scoreboard SRAM write gates forced open
#   snapshot_gate_renamed  the snapshot gate under another name
#   test_enable_low        the snapshot gate's test enable tied low
#   count_gate_open        the counters' enables stuck high in place of the reset copy
ACTIVITY_CASES := count_term_dropped flow_read_unissued trim_unwritten rtt_start_unwritten record_gate_open \
    snapshot_gate_renamed test_enable_low count_gate_open
ACTIVITY_CASE_FILE_count_term_dropped := rtl/ftc_stats.sv
ACTIVITY_CASE_SEEN_count_term_dropped := u_cg_count: [0-9]* loads without a pulse
ACTIVITY_CASE_FILE_flow_read_unissued := rtl/ftc_merge.sv
ACTIVITY_CASE_SEEN_flow_read_unissued := u_merge.u_cg_operation: [0-9]* loads without a pulse\|Assertion failed in .*u_merge.issue_in_gate
ACTIVITY_CASE_FILE_trim_unwritten := rtl/ftc_sb_rules.sv
ACTIVITY_CASE_SEEN_trim_unwritten := trim, each step drained: gap trimmed at its start: hole SRAM
ACTIVITY_CASE_FILE_rtt_start_unwritten := rtl/ftc_sb_rules.sv
ACTIVITY_CASE_SEEN_rtt_start_unwritten := trim, each step drained: RTT sample start: hole SRAM
ACTIVITY_CASE_FILE_record_gate_open := rtl/ftc_sb_ram.sv
ACTIVITY_CASE_SEEN_record_gate_open := u_cg_write: [0-9]* pulses without a load at an exact gate
ACTIVITY_CASE_FILE_snapshot_gate_renamed := rtl/ftc_stats.sv
ACTIVITY_CASE_SEEN_snapshot_gate_renamed := not found in the design
ACTIVITY_CASE_FILE_test_enable_low := rtl/ftc_stats.sv
ACTIVITY_CASE_SEEN_test_enable_low := u_stats.u_cg_snapshot: [0-9]* of [0-9]* scan shift pulses missing
ACTIVITY_CASE_FILE_count_gate_open := rtl/ftc_stats.sv
ACTIVITY_CASE_SEEN_count_gate_open := u_stats.g_count\[[0-9]*\].u_cg_count: [0-9]* pulses with its enable low

lp-activity-bench-case: $(addprefix lp-activity-bench-case-,$(ACTIVITY_CASES))

lp-activity-bench-case-%:
	@test -n "$(ACTIVITY_CASE_FILE_$*)" || { echo "FAIL activity case: no case $*"; exit 1; }
	@test -f $(ACTIVITY_SRC)/design.json || { echo "FAIL activity case $*: no gated copy at $(ACTIVITY_SRC), run make lp-src"; exit 1; }
	@rm -rf $(ACTIVITY_BUILD)/cases/$*
	@mkdir -p $(ACTIVITY_BUILD)/cases/$*
	@cp -r $(ACTIVITY_SRC)/rtl $(ACTIVITY_SRC)/tb $(ACTIVITY_SRC)/models $(ACTIVITY_SRC)/design.json $(ACTIVITY_BUILD)/cases/$*/
	@sed -f tests/cases/activity_$*.sed $(ACTIVITY_SRC)/$(ACTIVITY_CASE_FILE_$*) > $(ACTIVITY_BUILD)/cases/$*/$(ACTIVITY_CASE_FILE_$*)
	@! cmp -s $(ACTIVITY_SRC)/$(ACTIVITY_CASE_FILE_$*) $(ACTIVITY_BUILD)/cases/$*/$(ACTIVITY_CASE_FILE_$*) \
	    || { echo "FAIL activity case $*: the edit changed nothing"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lp-activity-bench \
	    ACTIVITY_SRC=$(ACTIVITY_BUILD)/cases/$*/ ACTIVITY_BUILD=$(ACTIVITY_BUILD)/cases/$*/run \
	    ACTIVITY_LOCKED_RUNS="$(ACTIVITY_CASE_RUNS)" > $(ACTIVITY_BUILD)/cases/$*.out 2>&1; then \
	    echo "FAIL activity case $*: the bench passed"; exit 1; \
	fi; \
	line=$$(grep -m1 -e '$(ACTIVITY_CASE_SEEN_$*)' $(ACTIVITY_BUILD)/cases/$*.out); \
	[ -n "$$line" ] || { tail -5 $(ACTIVITY_BUILD)/cases/$*.out; echo "FAIL activity case $*: no '$(ACTIVITY_CASE_SEEN_$*)'"; exit 1; }; \
	grep -q '^BENCH FAIL activity' $(ACTIVITY_BUILD)/cases/$*.out || { echo "FAIL activity case $*: no BENCH FAIL line"; exit 1; }; \
	echo "PASS activity case $*: $$line"

# The cases run the directed bench and the workload, which is enough to show each fault.
ACTIVITY_CASE_RUNS ?= test=workload
