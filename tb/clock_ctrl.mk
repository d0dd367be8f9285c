CLOCK_CTRL_BUILD ?= $(or $(BUILD_DIR),build)/clockctrl
CLOCK_CTRL_SEED ?= 1
CLOCK_CTRL_TIMEOUT ?= timeout 300
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
VERILATOR ?= verilator

# clk_core period in ps, with clk_cfg at half its rate, and the folder of the RTL under test
CLOCK_CTRL_CORE_PERIOD_PS ?= 1176
CLOCK_CTRL_RTL ?= rtl

# The bench comes first so that its timescale also covers the RTL files.
CLOCK_CTRL_FILES := tb/ftc_clock_ctrl_tb.sv \
    $(addprefix $(CLOCK_CTRL_RTL)/,ftc_sync2.sv ftc_clock_gate.sv ftc_clock_mux.sv ftc_clock_ctrl.sv ftc_reset_sync.sv ftc_clocking.sv) \
    $(CELL_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v \
    $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: clock-ctrl-bench clock-ctrl-verilator clock-ctrl-sim
clock-ctrl-bench: clock-ctrl-verilator clock-ctrl-sim

$(CLOCK_CTRL_BUILD)/files.f: $(CLOCK_CTRL_FILES)
	mkdir -p $(@D)
	printf '%s\n' $(abspath $(CLOCK_CTRL_FILES)) > $@

# Two-state, with every flop starting at a random value
clock-ctrl-verilator: $(CLOCK_CTRL_BUILD)/files.f
	rm -rf $(CLOCK_CTRL_BUILD)/verilator
	$(VERILATOR) --binary --timing -j $(or $(THREADS),4) -Wno-fatal --x-assign unique --x-initial unique \
	    --top-module ftc_clock_ctrl_tb -Mdir $(CLOCK_CTRL_BUILD)/verilator -f $< \
	    > $(CLOCK_CTRL_BUILD)/verilate.log 2>&1 || { grep -A3 '%Error' $(CLOCK_CTRL_BUILD)/verilate.log | head -20; exit 1; }
	$(CLOCK_CTRL_TIMEOUT) $(CLOCK_CTRL_BUILD)/verilator/Vftc_clock_ctrl_tb +verilator+rand+reset+2 \
	    +verilator+seed+$(CLOCK_CTRL_SEED) +core_period_ps=$(CLOCK_CTRL_CORE_PERIOD_PS) > $(CLOCK_CTRL_BUILD)/verilator.log 2>&1; \
	status=$$?; grep -E '^ERROR' $(CLOCK_CTRL_BUILD)/verilator.log | head -8; \
	grep -E '^BENCH|Fatal' $(CLOCK_CTRL_BUILD)/verilator.log | tail -2; \
	[ $$status -eq 0 ] && grep -q '^BENCH PASS' $(CLOCK_CTRL_BUILD)/verilator.log

# Four-state, from unknown flops
clock-ctrl-sim: $(CLOCK_CTRL_BUILD)/files.f
	@test -n "$(SIM_RUN)" || { echo "FAIL: SIM_RUN is not set"; exit 1; }
	$(CLOCK_CTRL_TIMEOUT) $(SIM_RUN) -f $< --top ftc_clock_ctrl_tb --seed $(CLOCK_CTRL_SEED) \
	    +core_period_ps=$(CLOCK_CTRL_CORE_PERIOD_PS) > $(CLOCK_CTRL_BUILD)/sim.log 2>&1; \
	status=$$?; grep -E '^ERROR' $(CLOCK_CTRL_BUILD)/sim.log | head -8; \
	grep -E '^BENCH|FATAL' $(CLOCK_CTRL_BUILD)/sim.log | tail -2; \
	[ $$status -eq 0 ] && grep -q '^BENCH PASS' $(CLOCK_CTRL_BUILD)/sim.log

# GATE-LEVEL RUN WITH DELAYS
# The clocking cells are taken from a routed netlist back to the ports, with the tree paths to three
# register clock pins of each domain, and run in the same bench with SDF delays. The timer
# writes the SDF for the whole block with its parasitics, one corner per session, and the file is
# cut down to those cells. The slow corner takes the late value of each triple and the fast corner
# the early one.
CLOCK_CTRL_LAYOUT ?= $(FLOW_RESULTS_DIR)/6_final
CLOCK_CTRL_CONSTRAINTS ?= $(CONSTRAINTS_DIR)
CLOCK_CTRL_NETLIST_DIR ?= $(or $(BUILD_DIR),build)/clockctrl_netlist
CLOCK_CTRL_CORNERS ?= ss ff
CLOCK_CTRL_TRIPLE_ss := max
CLOCK_CTRL_TRIPLE_ff := min
CLOCK_CTRL_LIBS_ss = $(ASAP7_SLOW_LIBS) $(MACRO_LIBS)
CLOCK_CTRL_LIBS_ff = $(CHECK_FAST_LIBS) $(MACRO_LIBS)
CLOCK_CTRL_PORTS := clk_core,clk_tap,clk_cfg,scan_clk,scan_en,test_mode,core_rst_n,tap_rst_n,cfg_rst_n
CLOCK_CTRL_GATES = $(CLOCK_CTRL_NETLIST_DIR)/ftc_clocking.v
OPENROAD ?= openroad

# A pulse width may differ from half a period by the setup uncertainty (3% of the period), because
# the cells rise and fall at different speeds. A domain clock may lag its reference by the
# insertion delay limit.
CLOCK_CTRL_WIDTH_TOLERANCE_PS ?= $(shell echo $$(( $(CLOCK_CTRL_CORE_PERIOD_PS) * 3 / 100 )))
CLOCK_CTRL_LATENCY_PS ?= 350

# A timing check violation on a clock controller fails the run, except at the first flop of its
# scan_en synchronizer, which samples a port. At the reset synchronizers only the violations
# inside the windows in which the bench checks the resets fail it, because the bench toggles
# scan_en, their SE input, freely in functional mode outside them.
CLOCK_CTRL_CHECKED := u_clocking\.u_(core|tap)_clock_ctrl\.
CLOCK_CTRL_ASYNCHRONOUS := u_scan_en_sync\.meta
CLOCK_CTRL_RESET_SYNCS := u_clocking\.u_(core|tap|cfg)_reset_sync\.

.PHONY: clock-ctrl-netlist clock-ctrl-netlist-run clock-ctrl-netlist-case
.PRECIOUS: $(CLOCK_CTRL_NETLIST_DIR)/block_%.sdf.gz

# The leaf clock pins of the trees are ranked by their arrival at this corner. With functional
# clock gates the walk passes them, with their enables held high, and ranks every register and
# register file clock pin.
CLOCK_CTRL_LEAF_CORNER ?= $(firstword $(CLOCK_CTRL_CORNERS))
CLOCK_CTRL_THROUGH_GATES ?= 0
CLOCK_CTRL_EXTRACT_ARGS = $(if $(filter 1,$(CLOCK_CTRL_THROUGH_GATES)),--through-gates)

$(CLOCK_CTRL_GATES): $(wildcard $(CLOCK_CTRL_LAYOUT).v) $(CLOCK_CTRL_NETLIST_DIR)/block_$(CLOCK_CTRL_LEAF_CORNER).sdf.gz \
    scripts/clock_ctrl_extract.py
	@test -f $(CLOCK_CTRL_LAYOUT).v || { echo "FAIL clock controller netlist: no netlist at $(CLOCK_CTRL_LAYOUT).v"; exit 1; }
	@test -n "$(CLOCK_CTRL_TRIPLE_$(CLOCK_CTRL_LEAF_CORNER))" || { echo "FAIL clock controller netlist: no corner $(CLOCK_CTRL_LEAF_CORNER)"; exit 1; }
	mkdir -p $(@D)
	python3 scripts/clock_ctrl_extract.py $(CLOCK_CTRL_LAYOUT).v $(CELL_MODELS) $@ $(@D)/cells.txt \
	    --leaf-sdf $(CLOCK_CTRL_NETLIST_DIR)/block_$(CLOCK_CTRL_LEAF_CORNER).sdf.gz \
	    --leaf-triple $(CLOCK_CTRL_TRIPLE_$(CLOCK_CTRL_LEAF_CORNER)) --leaf-list $(@D)/leaves.txt \
	    --reset-list $(@D)/resets.txt $(CLOCK_CTRL_EXTRACT_ARGS)

$(CLOCK_CTRL_NETLIST_DIR)/block_%.sdf.gz: $(wildcard $(CLOCK_CTRL_LAYOUT).v $(CLOCK_CTRL_LAYOUT).spef) scripts/clock_ctrl_sdf.tcl
	@test -f $(CLOCK_CTRL_LAYOUT).spef || { echo "FAIL clock controller netlist: no parasitics at $(CLOCK_CTRL_LAYOUT).spef"; exit 1; }
	@test -n "$(CLOCK_CTRL_LIBS_$*)" || { echo "FAIL clock controller netlist: no libraries for corner $*"; exit 1; }
	mkdir -p $(@D)
	CLOCK_CTRL_LEFS="$(CHECK_LEFS)" CLOCK_CTRL_LIBS="$(CLOCK_CTRL_LIBS_$*)" CLOCK_CTRL_SOURCE=$(CLOCK_CTRL_LAYOUT).v \
	CLOCK_CTRL_SPEF=$(CLOCK_CTRL_LAYOUT).spef CLOCK_CTRL_CONSTRAINTS=$(CLOCK_CTRL_CONSTRAINTS) CLOCK_CTRL_SDF=$@.partial \
	    $(CLOCK_CTRL_TIMEOUT) $(OPENROAD) -no_init -threads $(or $(THREADS),4) -exit scripts/clock_ctrl_sdf.tcl \
	    > $(@D)/block_$*.log 2>&1 || { tail -5 $(@D)/block_$*.log; echo "FAIL clock controller netlist: no SDF at $*"; exit 1; }
	mv $@.partial $@

$(CLOCK_CTRL_NETLIST_DIR)/%.sdf: $(CLOCK_CTRL_NETLIST_DIR)/block_%.sdf.gz $(CLOCK_CTRL_GATES) scripts/clock_ctrl_sdf.py
	python3 scripts/clock_ctrl_sdf.py $< $(@D)/cells.txt $(CLOCK_CTRL_PORTS) $@

# The kit's models set a 10 ps precision, which would round every delay, so this copy takes 1 ps.
$(CLOCK_CTRL_NETLIST_DIR)/cell_models.v: scripts/cell_models.sh
	mkdir -p $(@D)
	scripts/cell_models.sh $(CELL_MODELS) R L SL | sed 's#^`timescale 1ns/10ps#`timescale 1ns/1ps#' > $@.partial
	grep -q '^`timescale 1ns/1ps' $@.partial && ! grep -q '^`timescale 1ns/10ps' $@.partial
	mv $@.partial $@

$(CLOCK_CTRL_NETLIST_DIR)/files.f: tb/ftc_clock_ctrl_tb.sv $(CLOCK_CTRL_GATES) $(CLOCK_CTRL_NETLIST_DIR)/cell_models.v
	printf '%s\n' $(abspath $^) > $@

# One run on one SDF file, for example the slow corner's:
#   make clock-ctrl-netlist-run CLOCK_CTRL_CORNER=ss CLOCK_CTRL_SDF=FILE CLOCK_CTRL_RUN=NAME
# The log is NAME.log and the timing check violations NAME.violations.
CLOCK_CTRL_CORNER ?= ss
CLOCK_CTRL_SDF ?= $(CLOCK_CTRL_NETLIST_DIR)/$(CLOCK_CTRL_CORNER).sdf
CLOCK_CTRL_RUN ?= $(CLOCK_CTRL_NETLIST_DIR)/$(CLOCK_CTRL_CORNER)
CLOCK_CTRL_RUN_FILES ?= $(CLOCK_CTRL_NETLIST_DIR)/files.f

clock-ctrl-netlist-run: $(CLOCK_CTRL_RUN_FILES)
	@test -n "$(SIM_SDF)" || { echo "FAIL: SIM_SDF is not set"; exit 1; }
	@test -n "$(CLOCK_CTRL_TRIPLE_$(CLOCK_CTRL_CORNER))" || { echo "FAIL clock controller netlist: no corner $(CLOCK_CTRL_CORNER)"; exit 1; }
	@test -f $(CLOCK_CTRL_SDF) || { echo "FAIL clock controller netlist: no SDF at $(CLOCK_CTRL_SDF)"; exit 1; }
	@rm -f $(CLOCK_CTRL_RUN).log $(CLOCK_CTRL_RUN).violations
	$(CLOCK_CTRL_TIMEOUT) $(SIM_RUN) -f $< $(call SIM_DEFINE,CLOCK_CTRL_NETLIST) --top ftc_clock_ctrl_tb --seed $(CLOCK_CTRL_SEED) \
	    $(call SIM_SDF,$(CLOCK_CTRL_TRIPLE_$(CLOCK_CTRL_CORNER)),ftc_clock_ctrl_tb.u_clocking,$(CLOCK_CTRL_SDF)) \
	    $(call SIM_TIMING_REPORT,$(CLOCK_CTRL_RUN).violations) +core_period_ps=$(CLOCK_CTRL_CORE_PERIOD_PS) \
	    +width_tolerance_ps=$(CLOCK_CTRL_WIDTH_TOLERANCE_PS) +clock_latency_ps=$(CLOCK_CTRL_LATENCY_PS) \
	    > $(CLOCK_CTRL_RUN).log 2>&1; \
	status=$$?; grep -E '^ERROR' $(CLOCK_CTRL_RUN).log | head -8; \
	grep -E '^(BENCH|largest|leaf|reset) |FATAL' $(CLOCK_CTRL_RUN).log; \
	$(call SIM_SDF_APPLIED,$(CLOCK_CTRL_RUN).log) || { echo "FAIL clock controller netlist: SDF not fully applied"; exit 1; }; \
	violations=$$($(call SIM_VIOLATIONS,$(CLOCK_CTRL_RUN).violations)) \
	    || { echo "FAIL clock controller netlist: no timing check report"; exit 1; }; \
	failing=$$(printf '%s\n' $$violations | grep -E '$(CLOCK_CTRL_CHECKED)' | grep -Ev '$(CLOCK_CTRL_ASYNCHRONOUS)'); \
	windows=$$(awk '/^resets checked from/ { print $$4 ":" $$7 }' $(CLOCK_CTRL_RUN).log); \
	[ -n "$$windows" ] || [ $$status -ne 0 ] || { echo "FAIL clock controller netlist: no reset check window in the log"; exit 1; }; \
	reset_failing=$$(awk -F '\t' -v windows="$$windows" 'BEGIN { count = split(windows, window, " ") } \
	    NR > 1 && $$2 ~ /$(CLOCK_CTRL_RESET_SYNCS)/ { for (k = 1; k <= count; k++) { split(window[k], bound, ":"); \
	    if ($$1 + 0 >= bound[1] + 0 && $$1 + 0 <= bound[2] + 0) { print $$2; next } } }' $(CLOCK_CTRL_RUN).violations); \
	echo "timing check violations: $$(printf '%s\n' $$violations | grep -c .), on the clock controllers: $$(printf '%s\n' $$failing | grep -c .), on the reset synchronizers while checked: $$(printf '%s\n' $$reset_failing | grep -c .)"; \
	[ -z "$$failing$$reset_failing" ] || { printf '  %s\n' $$failing $$reset_failing; exit 1; }; \
	[ $$status -eq 0 ] && grep -q '^BENCH PASS' $(CLOCK_CTRL_RUN).log

clock-ctrl-netlist: $(foreach corner,$(CLOCK_CTRL_CORNERS),$(CLOCK_CTRL_NETLIST_DIR)/$(corner).sdf) $(CLOCK_CTRL_NETLIST_DIR)/files.f
	@failed=""; \
	for corner in $(CLOCK_CTRL_CORNERS); do \
	    echo "== $$corner corner"; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-ctrl-netlist-run CLOCK_CTRL_CORNER=$$corner \
	        CLOCK_CTRL_NETLIST_DIR=$(CLOCK_CTRL_NETLIST_DIR) || failed="$$failed $$corner"; \
	done; \
	echo "leaf clock pins (tree cells, rise after the mux and width change in ps at $(CLOCK_CTRL_LEAF_CORNER)$(if $(CLOCK_CTRL_EXTRACT_ARGS),$(comma) gate)):"; \
	sed 's/^/  /' $(CLOCK_CTRL_NETLIST_DIR)/leaves.txt; \
	echo "reset nets (net, polarity, cells in its fan-in, driver, flop outputs held low):"; \
	sed 's/^/  /' $(CLOCK_CTRL_NETLIST_DIR)/resets.txt; \
	if [ -n "$$failed" ]; then echo "FAIL clock controller netlist:$$failed"; exit 1; fi; \
	echo "PASS clock controller netlist: $(CLOCK_CTRL_CORNERS) at $(CLOCK_CTRL_CORE_PERIOD_PS) ps"

# The run must fail on each of these copies of the slow SDF, with every message listed for it
# (messages are separated by semicolons). The run's commands are not echoed, since they hold some
# of the messages.
#   slow_gate             the core controller's clock gate slowed past the period, which swallows its pulses
#   sdf_unmatched         the core clock mux named wrongly, so that the mux is left without delays
#   narrow_leaf           the wires into the tap tree's register clock pins 250 ps slower to rise
#   swallowed_leaf        the last buffers of the core tree 700 ps slower to rise, longer than a pulse
#   late_cfg_leaf         the root buffer of the clk_cfg tree at 400 ps, so that its leaves lag scan_clk
#                         and clk_cfg by more than the insertion delay limit
#   late_release          the second flop of the core reset synchronizer at 1200 ps from its clock
#   slow_reset_port       the wire from tap_rst_n to its first cell at 3000 ps
#   slow_core_reset_port  the wire from core_rst_n to its first cell at 3000 ps
#   reset_setup           a setup limit of 2500 ps on the data input of the clk_cfg reset synchronizer
CLOCK_CTRL_CASES := clock_ctrl_slow_gate clock_ctrl_sdf_unmatched clock_ctrl_narrow_leaf clock_ctrl_swallowed_leaf \
    clock_ctrl_late_cfg_leaf clock_ctrl_late_release clock_ctrl_slow_reset_port clock_ctrl_slow_core_reset_port clock_ctrl_reset_setup
CLOCK_CTRL_CASE_SEEN_clock_ctrl_slow_gate := capture clk_core controller: 0 pulses
CLOCK_CTRL_CASE_SEEN_clock_ctrl_sdf_unmatched := FAIL clock controller netlist: SDF not fully applied
CLOCK_CTRL_CASE_SEEN_clock_ctrl_narrow_leaf := capture clk_tap leaf [a-z]*: pulse 1 high for;clk_tap leaf [a-z]* lags its reference
CLOCK_CTRL_CASE_SEEN_clock_ctrl_swallowed_leaf := capture clk_core leaf [a-z]*: 0 pulses;functional: clk_core leaf [a-z]* rose 0 times
CLOCK_CTRL_CASE_SEEN_clock_ctrl_late_cfg_leaf := clk_cfg leaf [a-z]* lags its reference
CLOCK_CTRL_CASE_SEEN_clock_ctrl_late_release := core_rst fell [0-9]* clk_core edges after core_rst_n rose
CLOCK_CTRL_CASE_SEEN_clock_ctrl_slow_reset_port := tap_rst did not follow tap_rst_n within
CLOCK_CTRL_CASE_SEEN_clock_ctrl_slow_core_reset_port := core_rst did not follow core_rst_n within
CLOCK_CTRL_CASE_SEEN_clock_ctrl_reset_setup := on the reset synchronizers while checked: [1-9];^BENCH PASS

# The extraction must fail on each of these copies of the routed netlist, with the message listed
# for it. Each copy is written by scripts/netlist_rewire.py from tests/cases/NAME.rewire, which
# finds the loads through the driving cell's output pins, whatever the net's name.
#   unsynchronized_reset  the loads of the core reset synchronizer's second flop take core_rst_n
#                         instead, so that no net computes the reset
CLOCK_CTRL_EDIT_CASES := clock_ctrl_unsynchronized_reset
CLOCK_CTRL_CASE_SEEN_clock_ctrl_unsynchronized_reset := core_rst: .* the reset (test_mode ? ~core_rst_n :

clock-ctrl-netlist-case: $(addprefix clock-ctrl-netlist-case-,$(CLOCK_CTRL_CASES)) \
    $(addprefix clock-ctrl-netlist-edit-case-,$(CLOCK_CTRL_EDIT_CASES))

clock-ctrl-netlist-case-%: $(CLOCK_CTRL_NETLIST_DIR)/ss.sdf $(CLOCK_CTRL_NETLIST_DIR)/files.f
	@test -n "$(CLOCK_CTRL_CASE_SEEN_$*)" || { echo "FAIL clock controller case: no case $*"; exit 1; }
	@sed -f tests/cases/$*.sed $< > $(CLOCK_CTRL_NETLIST_DIR)/$*.sdf
	@! cmp -s $< $(CLOCK_CTRL_NETLIST_DIR)/$*.sdf || { echo "FAIL clock controller case $*: the edit changed nothing"; exit 1; }
	@if $(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-ctrl-netlist-run CLOCK_CTRL_CORNER=ss \
	    CLOCK_CTRL_SDF=$(CLOCK_CTRL_NETLIST_DIR)/$*.sdf CLOCK_CTRL_RUN=$(CLOCK_CTRL_NETLIST_DIR)/$* \
	    CLOCK_CTRL_NETLIST_DIR=$(CLOCK_CTRL_NETLIST_DIR) > $(CLOCK_CTRL_NETLIST_DIR)/$*.out 2>&1; then \
	    echo "FAIL clock controller case $*: the run passed"; exit 1; \
	fi; \
	set -f; messages='$(CLOCK_CTRL_CASE_SEEN_$*)'; IFS=';'; missing=""; seen=""; \
	for message in $$messages; do \
	    line=$$(cat $(CLOCK_CTRL_NETLIST_DIR)/$*.out $(CLOCK_CTRL_NETLIST_DIR)/$*.log 2>/dev/null | grep -m1 -e "$$message"); \
	    if [ -n "$$line" ]; then seen="$$seen$${seen:+; }$$line"; else missing="$$missing '$$message'"; fi; \
	done; \
	[ -z "$$missing" ] || { tail -5 $(CLOCK_CTRL_NETLIST_DIR)/$*.out; echo "FAIL clock controller case $*: no$$missing"; exit 1; }; \
	echo "PASS clock controller case $*: $$seen"

clock-ctrl-netlist-edit-case-%: $(CLOCK_CTRL_NETLIST_DIR)/block_$(CLOCK_CTRL_LEAF_CORNER).sdf.gz \
    scripts/netlist_rewire.py scripts/clock_ctrl_extract.py
	@test -n "$(CLOCK_CTRL_CASE_SEEN_$*)" || { echo "FAIL clock controller case: no case $*"; exit 1; }
	@mkdir -p $(CLOCK_CTRL_NETLIST_DIR)/$*
	@python3 scripts/netlist_rewire.py tests/cases/$*.rewire $(CLOCK_CTRL_LAYOUT).v $(CLOCK_CTRL_NETLIST_DIR)/$*/netlist.v
	@! cmp -s $(CLOCK_CTRL_LAYOUT).v $(CLOCK_CTRL_NETLIST_DIR)/$*/netlist.v \
	    || { echo "FAIL clock controller case $*: the edit changed nothing"; exit 1; }
	@if python3 scripts/clock_ctrl_extract.py $(CLOCK_CTRL_NETLIST_DIR)/$*/netlist.v $(CELL_MODELS) \
	    $(CLOCK_CTRL_NETLIST_DIR)/$*/ftc_clocking.v $(CLOCK_CTRL_NETLIST_DIR)/$*/cells.txt --leaf-sdf $< \
	    --leaf-triple $(CLOCK_CTRL_TRIPLE_$(CLOCK_CTRL_LEAF_CORNER)) --leaf-list $(CLOCK_CTRL_NETLIST_DIR)/$*/leaves.txt \
	    --reset-list $(CLOCK_CTRL_NETLIST_DIR)/$*/resets.txt $(CLOCK_CTRL_EXTRACT_ARGS) \
	    > $(CLOCK_CTRL_NETLIST_DIR)/$*.out 2>&1; then \
	    echo "FAIL clock controller case $*: the extraction passed"; exit 1; \
	fi; \
	line=$$(grep -m1 -e '$(CLOCK_CTRL_CASE_SEEN_$*)' $(CLOCK_CTRL_NETLIST_DIR)/$*.out); \
	[ -n "$$line" ] || { tail -5 $(CLOCK_CTRL_NETLIST_DIR)/$*.out; echo "FAIL clock controller case $*: no '$(CLOCK_CTRL_CASE_SEEN_$*)'"; exit 1; }; \
	echo "PASS clock controller case $*: $$line"

# With functional clock gates, the run must fail on a copy of the extracted module in which every
# held enable is low instead, so that each chosen leaf behind a gate gets no clock. At least one
# chosen leaf must be behind a gate for the case to mean anything.
CLOCK_CTRL_GATE_CASE_DIR = $(CLOCK_CTRL_NETLIST_DIR)/clock_ctrl_gate_off

.PHONY: clock-ctrl-netlist-gate-case
clock-ctrl-netlist-gate-case: $(CLOCK_CTRL_NETLIST_DIR)/ss.sdf $(CLOCK_CTRL_NETLIST_DIR)/files.f
	@grep -q '// HELD ENABLES' $(CLOCK_CTRL_GATES) \
	    || { echo "FAIL clock controller gate case: no held enable in $(CLOCK_CTRL_GATES)"; exit 1; }
	@awk 'NF > 6 && $$7 != "ungated" { found = 1 } END { exit !found }' $(CLOCK_CTRL_NETLIST_DIR)/leaves.txt \
	    || { echo "FAIL clock controller gate case: no chosen leaf behind a functional gate"; exit 1; }
	@mkdir -p $(CLOCK_CTRL_GATE_CASE_DIR)
	@sed -f tests/cases/clock_ctrl_gate_off.sed $(CLOCK_CTRL_GATES) > $(CLOCK_CTRL_GATE_CASE_DIR)/ftc_clocking.v
	@! cmp -s $(CLOCK_CTRL_GATES) $(CLOCK_CTRL_GATE_CASE_DIR)/ftc_clocking.v \
	    || { echo "FAIL clock controller gate case: the edit changed nothing"; exit 1; }
	@sed 's#^$(abspath $(CLOCK_CTRL_GATES))$$#$(abspath $(CLOCK_CTRL_GATE_CASE_DIR))/ftc_clocking.v#' \
	    $(CLOCK_CTRL_NETLIST_DIR)/files.f > $(CLOCK_CTRL_GATE_CASE_DIR)/files.f
	@if $(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-ctrl-netlist-run CLOCK_CTRL_CORNER=ss \
	    CLOCK_CTRL_RUN_FILES=$(CLOCK_CTRL_GATE_CASE_DIR)/files.f CLOCK_CTRL_RUN=$(CLOCK_CTRL_GATE_CASE_DIR)/ss \
	    CLOCK_CTRL_NETLIST_DIR=$(CLOCK_CTRL_NETLIST_DIR) > $(CLOCK_CTRL_GATE_CASE_DIR)/ss.out 2>&1; then \
	    echo "FAIL clock controller gate case: the run passed"; exit 1; \
	fi; \
	line=$$(cat $(CLOCK_CTRL_GATE_CASE_DIR)/ss.out $(CLOCK_CTRL_GATE_CASE_DIR)/ss.log | grep -m1 -E 'leaf [a-z]*: 0 pulses|leaf [a-z]* rose 0 times'); \
	[ -n "$$line" ] || { tail -5 $(CLOCK_CTRL_GATE_CASE_DIR)/ss.out; echo "FAIL clock controller gate case: no leaf without pulses"; exit 1; }; \
	echo "PASS clock controller gate case: $$line"
