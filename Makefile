# Bream-FTC build: tests, synthesis, layout, sign-off and hand-off views.
# Tool command lines live in tools/tools.mk; the layout flow's settings in flow/.

THREADS ?= 4
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/bream_ftc.toml

.PHONY: all ci bench early model clock-ctrl-bench

all: ci

include tools/tools.mk
include tools/route_tools.mk
include flow/flow.mk
include flow/route.mk
include eco/eco1.mk
include grade/grade.mk
include holes3/holes3.mk
include holes3/tests.mk
include lp/lp.mk
include lp/layout.mk
include views/views.mk
include views/signoff.mk
include model/model.mk
include tb/clock_ctrl.mk
include tb/sync_jitter.mk
include tb/reset_start.mk
include tb/activity.mk
include tb/mutant_trial.mk
include tb/tap_reset.mk
include scripts/checks.mk
include scripts/worst_paths.mk
include scripts/power.mk
include tools/eco1_tools.mk

# TESTS AND SPECIFICATION CHECKS
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# CONSTRAINTS ON THE PLACED LAYOUT
early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD_DIR)/signoff/early

# CONTINUOUS INTEGRATION
# Each step stops the run on failure: the bench, the tap reset bench and its bad input (and the
# tap reset bench on each copy of the sources after its own bench), release 1.1's patched bench, the 1.0 GHz
# grade's bench at its periods, the resets from random starts, the bench with late synchronizer
# bits, then the grade's synthesis and placement, the proof that its placed netlist equals its
# RTL, and its floorplan and early constraint checks. Release 1.0's layout is built by make
# signoff; with it CI took 30 minutes. The derivative with three holes runs its bench at
# HOLES = 3, and the clock-gated release runs the locked bench and the activity bench on its copy.
ci:
	$(MAKE) bench
	$(MAKE) tap-reset-bench
	$(MAKE) tap-reset-bench-case
	$(MAKE) eco1-src
	$(MAKE) eco1-ci-bench
	$(MAKE) eco1-tap-reset-bench
	$(MAKE) grade-src
	$(MAKE) grade-ci-bench
	$(MAKE) grade-tap-reset-bench
	$(MAKE) holes3-src
	$(MAKE) holes3-ci-bench
	$(MAKE) holes3-tap-reset-bench
	$(MAKE) lp-src
	$(MAKE) lp-ci-bench
	$(MAKE) lp-tap-reset-bench
	$(MAKE) lp-activity-bench
	$(MAKE) reset-start
	$(MAKE) sync-jitter-bench
	$(MAKE) grade-synth
	$(MAKE) grade-place
	$(MAKE) grade-equiv-place
	$(MAKE) grade-check-floorplan
	$(MAKE) grade-early
