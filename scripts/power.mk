# POWER AT AN ACTIVITY OF THE TESTBENCH
# The routed netlist runs the locked testbench in the simulator without delays, and the timer
# reports its power at TT with its parasitics and the functional constraints at that activity.
POWER_LAYOUT ?= $(FLOW_RESULTS_DIR)/6_final
POWER_NETLIST ?= $(POWER_LAYOUT).v
POWER_SPEF ?= $(POWER_LAYOUT).spef
POWER_SDC ?= $(CONSTRAINTS_DIR)/func.sdc
POWER_BENCH_DIR ?= $(PROJECT_ROOT)/tb
POWER_MODEL_DIR ?= $(PROJECT_ROOT)/models
POWER_TEST ?= random
POWER_SEED ?= 1
POWER_RUN = $(POWER_TEST)$(if $(filter random,$(POWER_TEST)),_$(POWER_SEED))
POWER_DIR ?= $(BUILD_DIR)/power
# A dump of an earlier run can be given instead of a simulation.
POWER_ACTIVITY ?= $(POWER_DIR)/$(POWER_RUN).vcd
POWER_SCOPE ?= bream_ftc_tb/dut
POWER_SRAM_ESTIMATE_MW ?= 2.0
POWER_ANNOTATED_PCT ?= 95
POWER_TIMEOUT ?= timeout 1800
STA ?= sta

POWER_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
    $(firstword $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*))))) $(MACRO_LIBS)

.PHONY: power power-random power-workload power-activity

$(POWER_DIR)/cell_models.v: $(PROJECT_ROOT)/scripts/cell_models.sh
	mkdir -p $(@D)
	$(PROJECT_ROOT)/scripts/cell_models.sh $(CELL_MODEL_DIR) R L SL > $@.partial
	mv $@.partial $@

# The run must pass, so that the activity is that of the bench as locked.
power-activity: $(POWER_DIR)/cell_models.v
	@test -f $(POWER_NETLIST) || { echo "FAIL power: no netlist at $(POWER_NETLIST)"; exit 1; }
	@printf '%s\n' $(addprefix $(POWER_BENCH_DIR)/,ftc_ref_pkg.sv ftc_stim_pkg.sv bream_ftc_tb.sv) $(abspath $(POWER_NETLIST)) \
	    $(POWER_DIR)/cell_models.v $(POWER_MODEL_DIR)/fakeregfile_64x64.sv $(POWER_MODEL_DIR)/fakeregfile_128x64.sv \
	    > $(POWER_DIR)/$(POWER_RUN).f
	@rm -f $(POWER_ACTIVITY)
	@$(POWER_TIMEOUT) $(SIM_RUN) -f $(POWER_DIR)/$(POWER_RUN).f --top bream_ftc_tb --seed $(POWER_SEED) \
	    +test=$(POWER_TEST) +seed=$(POWER_SEED) $(SIM_NETLIST_ARGS) $(call SIM_THREADS,$(THREADS)) \
	    $(call SIM_DUMP,$(POWER_ACTIVITY)) > $(POWER_DIR)/$(POWER_RUN).sim.log 2>&1; \
	status=$$?; grep -E '^(BENCH|FIGURE)' $(POWER_DIR)/$(POWER_RUN).sim.log; \
	[ $$status -eq 0 ] && grep -q '^BENCH PASS' $(POWER_DIR)/$(POWER_RUN).sim.log \
	    || { rm -f $(POWER_ACTIVITY); echo "FAIL power: the bench did not pass on $(POWER_NETLIST), exit $$status"; exit 1; }

POWER_SIMULATE ?= 1

power:
	@mkdir -p $(POWER_DIR)
	@test -f $(POWER_ACTIVITY) || [ "$(POWER_SIMULATE)" != 1 ] \
	    || $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-activity
	@POWER_LIBS="$(POWER_LIBS)" POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(POWER_SDC) \
	POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_SCOPE=$(POWER_SCOPE) POWER_SRAM_ESTIMATE_MW=$(POWER_SRAM_ESTIMATE_MW) \
	POWER_ANNOTATED_PCT=$(POWER_ANNOTATED_PCT) \
	    $(POWER_TIMEOUT) $(STA) -no_init -threads $(THREADS) -exit $(PROJECT_ROOT)/scripts/power_activity.tcl \
	    > $(POWER_DIR)/$(POWER_RUN).log 2>&1; \
	result=$$?; \
	sed -n '/^Power at TT/,$$p' $(POWER_DIR)/$(POWER_RUN).log | tee $(POWER_DIR)/$(POWER_RUN).rpt; \
	if [ $$result -ne 0 ] || ! grep -q '^PASS power' $(POWER_DIR)/$(POWER_RUN).rpt; then \
	    grep '^FAIL' $(POWER_DIR)/$(POWER_RUN).log || { tail -5 $(POWER_DIR)/$(POWER_RUN).log; echo "FAIL power: exit $$result"; }; \
	    exit 1; \
	fi

power-random:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power POWER_TEST=random POWER_SEED=1

power-workload:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power POWER_TEST=workload

# RELEASE 1.1 AND THE CLOCK-GATED RELEASE
POWER_ECO1_ARGS = POWER_LAYOUT=$(BUILD_DIR)/eco1/flow/results/asap7/bream_ftc/eco1/6_final \
    POWER_SDC=$(BUILD_DIR)/eco1/src/constraints/func.sdc POWER_BENCH_DIR=$(BUILD_DIR)/eco1/src/tb \
    POWER_MODEL_DIR=$(BUILD_DIR)/eco1/src/models POWER_DIR=$(BUILD_DIR)/eco1/power
POWER_LP_ARGS = POWER_LAYOUT=$(BUILD_DIR)/lp/flow/results/asap7/bream_ftc/lp/6_final \
    POWER_SDC=$(BUILD_DIR)/lp/src/constraints/func.sdc POWER_BENCH_DIR=$(BUILD_DIR)/lp/src/tb \
    POWER_MODEL_DIR=$(BUILD_DIR)/lp/src/models POWER_DIR=$(BUILD_DIR)/lp/power

.PHONY: eco1-power-random eco1-power-workload lp-power-random lp-power-workload
eco1-power-random:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-random $(POWER_ECO1_ARGS)

eco1-power-workload:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-workload $(POWER_ECO1_ARGS)

lp-power-random:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-random $(POWER_LP_ARGS)

lp-power-workload:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-workload $(POWER_LP_ARGS)

# A first figure of the clock-gated release before its clock tree: the placed netlist, with the
# wire estimates of its placement in place of extracted parasitics. Its clock nets are still
# unbuffered, so the clock network holds the gates and the wires, not the tree's buffers. A dump
# of an earlier netlist is removed with it.
POWER_LP_PLACED_DIR = $(BUILD_DIR)/lp/placed_power
POWER_LP_PLACED_ARGS = POWER_NETLIST=$(POWER_LP_PLACED_DIR)/3_place.v POWER_SPEF=$(POWER_LP_PLACED_DIR)/3_place.spef \
    POWER_SDC=$(BUILD_DIR)/lp/src/constraints/func.sdc POWER_BENCH_DIR=$(BUILD_DIR)/lp/src/tb \
    POWER_MODEL_DIR=$(BUILD_DIR)/lp/src/models POWER_DIR=$(POWER_LP_PLACED_DIR)

.PHONY: lp-placed-parasitics lp-power-placed-workload lp-power-placed-random lp-power-placed-case
lp-placed-parasitics:
	@rm -f $(POWER_LP_PLACED_DIR)/*.vcd
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) placed-parasitics \
	    PLACED_RESULTS=$(BUILD_DIR)/lp/flow/results/asap7/bream_ftc/lp PLACED_DIR=$(POWER_LP_PLACED_DIR)

lp-power-placed-workload: lp-placed-parasitics
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-workload $(POWER_LP_PLACED_ARGS)

lp-power-placed-random: lp-placed-parasitics
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-random $(POWER_LP_PLACED_ARGS)

# The report's bad inputs on the placed netlist, from the workload's dump.
lp-power-placed-case:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-case $(POWER_LP_PLACED_ARGS) POWER_TEST=workload

# The report must fail on a dump whose testbench scope does not name the block, so that no pin
# takes its activity from it, on a dump that is missing, and on parasitics that lack one loaded
# net (the first net of the file, dropped). The first dump is cut from the head of a dump of the
# same netlist, which holds every signal's first value.
POWER_CASE_DIR = $(POWER_DIR)/cases
POWER_CASE_SOURCE ?= $(POWER_ACTIVITY)

.PHONY: power-case
power-case:
	@test -f $(POWER_CASE_SOURCE) || { echo "FAIL power case: no dump at $(POWER_CASE_SOURCE)"; exit 1; }
	@mkdir -p $(POWER_CASE_DIR)
	@head -n 2000000 $(POWER_CASE_SOURCE) | sed -f $(PROJECT_ROOT)/tests/cases/power_scope_renamed.sed \
	    > $(POWER_CASE_DIR)/scope_renamed.vcd
	@grep -q 'scope module dut ' $(POWER_CASE_DIR)/scope_renamed.vcd \
	    && { echo "FAIL power case: the edit left the block's scope"; exit 1; } || true
	@awk -f $(PROJECT_ROOT)/tests/cases/power_spef_net_removed.awk $(POWER_SPEF) > $(POWER_CASE_DIR)/net_removed.spef \
	    || { echo "FAIL power case: no net to drop in $(POWER_SPEF)"; exit 1; }
	@status=0; \
	for case in scope_renamed missing net_removed; do \
	    if [ $$case = net_removed ]; then \
	        files="POWER_ACTIVITY=$(POWER_CASE_SOURCE) POWER_SPEF=$(POWER_CASE_DIR)/net_removed.spef"; \
	    else \
	        files="POWER_ACTIVITY=$(POWER_CASE_DIR)/$$case.vcd"; \
	    fi; \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power POWER_SIMULATE=0 \
	        $$files POWER_DIR=$(POWER_CASE_DIR) POWER_TEST=$$case \
	        > $(POWER_CASE_DIR)/$$case.out 2>&1; then \
	        echo "FAIL power case $$case: the report passed"; status=1; \
	    else \
	        echo "PASS power case $$case: $$(grep -m1 '^FAIL' $(POWER_CASE_DIR)/$$case.out)"; \
	    fi; \
	done; \
	exit $$status
