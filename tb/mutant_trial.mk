MUTANT_TRIAL_BUILD ?= $(or $(BUILD_DIR),build)/mutant_trial
MUTANT_TRIAL_TAP_POINTS ?= 32
MUTANT_TRIAL_START_SEEDS ?= 100
MUTANT_TRIAL_ORDER_SEEDS ?= 8
MUTANT_TRIAL_CONTROL_POINTS ?= 0 10 20
MUTANT_TRIAL_TIMEOUT ?= 600
MUTANT_TRIAL_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MUTANT_TRIAL_DESIGN ?= design.json
MUTANT_TRIAL_PERIOD_NS ?= 1.176
MUTANT_TRIAL_PATCH ?= tests/cases/mutant_request_b.patch
# A sed script for a damaged copy of the bench, for example
# tests/cases/mutant_trial_window_late.sed, whose record-clear window never reaches the clear bound
MUTANT_TRIAL_BENCH_EDIT ?=

.PHONY: mutant-trial

# The original design of the design description and a renamed copy, with the mutant of
# MUTANT_TRIAL_PATCH in its u_ingress_b, run side by side from one random start at the given
# clk_core period, and then the same with the copy unchanged. Both designs draw their own random
# start and the bench gives the copy that of the original before the first clock edge.
mutant-trial:
	@mkdir -p $(MUTANT_TRIAL_BUILD)
	@SIM_RUN="$(SIM_RUN)" \
	    SIM_RANDOM="$(call SIM_RANDOM_START_UNCHECKED,@SEED@,bream_ftc) $(call SIM_RANDOM_START_UNCHECKED,@SEED@,bream_ftc_trial)" \
	    CELL_MODEL_DIR=$(MUTANT_TRIAL_CELLS) THREADS=$(or $(THREADS),1) TIMEOUT_S=$(MUTANT_TRIAL_TIMEOUT) \
	    TAP_POINTS=$(MUTANT_TRIAL_TAP_POINTS) START_SEEDS=$(MUTANT_TRIAL_START_SEEDS) \
	    ORDER_SEEDS=$(MUTANT_TRIAL_ORDER_SEEDS) CONTROL_POINTS="$(MUTANT_TRIAL_CONTROL_POINTS)" \
	    DESIGN_JSON=$(abspath $(MUTANT_TRIAL_DESIGN)) PERIOD_NS=$(MUTANT_TRIAL_PERIOD_NS) \
	    MUTANT_PATCH=$(abspath $(MUTANT_TRIAL_PATCH)) BENCH_EDIT=$(if $(MUTANT_TRIAL_BENCH_EDIT),$(abspath $(MUTANT_TRIAL_BENCH_EDIT))) \
	    $(PROJECT_ROOT)/scripts/mutant_trial.sh $(MUTANT_TRIAL_BUILD) \
	    | tee $(MUTANT_TRIAL_BUILD)/mutant_trial.rpt; \
	grep -q '^PASS mutant trial' $(MUTANT_TRIAL_BUILD)/mutant_trial.rpt
