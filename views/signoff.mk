# FULL SIGN-OFF
# The build stops at the first stage that fails, since later stages would judge stale results. The
# sign-off command and the project's checks then all run, and the summary names each one's result.
SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_FLAGS ?=
SIGNOFF_LOG_DIR = $(BUILD_DIR)/signoff/logs
SIGNOFF_SUMMARY = $(BUILD_DIR)/signoff/summary.txt
SIGNOFF_MAKE = $(MAKE) --no-print-directory -C $(PROJECT_ROOT) -f $(firstword $(MAKEFILE_LIST))
SIGNOFF_CHECKS := project-checks clock-ctrl-bench sync-jitter-bench mode-timing tap-reset-bench

.PHONY: signoff signoff-build signoff-judge

signoff:
	$(SIGNOFF_MAKE) signoff-build
	$(SIGNOFF_MAKE) signoff-judge

# CLEAN BUILD
# Release 1.0 is built first, then the release 1.1 ECO on its final database, then the 1.0 GHz
# grade, the derivative with three holes and the clock-gated release as layouts of their own. The
# hand-off views are release 1.1's, the grade's, the derivative's and the clock-gated release's.
signoff-build:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(FLOW_WORK_DIR) $(VIEWS_DIR) $(CHECKS_DIR) $(CLOCK_CTRL_BUILD) $(BUILD_DIR)/signoff $(ECO1_DIR) $(GRADE_DIR) \
	    $(HOLES3_DIR) $(LP_DIR)
	$(SIGNOFF_MAKE) synth
	$(SIGNOFF_MAKE) equiv
	$(SIGNOFF_MAKE) place
	$(SIGNOFF_MAKE) final
	$(SIGNOFF_MAKE) eco1-src
	$(SIGNOFF_MAKE) eco1-synth
	$(SIGNOFF_MAKE) eco1-final
	$(SIGNOFF_MAKE) views
	$(SIGNOFF_MAKE) grade-src
	$(SIGNOFF_MAKE) grade-synth
	$(SIGNOFF_MAKE) grade-equiv
	$(SIGNOFF_MAKE) grade-place
	$(SIGNOFF_MAKE) grade-final
	$(SIGNOFF_MAKE) grade-views
	$(SIGNOFF_MAKE) holes3-src
	$(SIGNOFF_MAKE) holes3-synth
	$(SIGNOFF_MAKE) holes3-equiv
	$(SIGNOFF_MAKE) holes3-place
	$(SIGNOFF_MAKE) holes3-final
	$(SIGNOFF_MAKE) holes3-views
	$(SIGNOFF_MAKE) lp-src
	$(SIGNOFF_MAKE) lp-synth
	$(SIGNOFF_MAKE) lp-equiv
	$(SIGNOFF_MAKE) lp-place
	$(SIGNOFF_MAKE) lp-final
	$(SIGNOFF_MAKE) lp-views

# SIGN-OFF AND PROJECT CHECKS
# Each configuration is judged by the sign-off command and by the project's checks on its own
# layout, one after the other.
ECO1_CHECKS := project-checks eco1-tap-reset-bench
ECO1_CHECK_ARGS = CHECK_DEF=$(ECO1_DEF) CHECKS_DIR=$(ECO1_DIR)/checks XCHECK_DESIGN=$(ECO1_SRC)/design.json
# The grade's checks run at its period on its own layout and sign-off run (grade/grade.mk).
GRADE_SIGNOFF_CHECKS := grade-project-checks grade-event-ports grade-clock-ctrl-bench grade-sync-jitter-bench \
    grade-mode-timing grade-hold-table grade-tap-reset-bench
# The derivative's checks run on its own layout and sign-off run (holes3/holes3.mk, holes3/tests.mk).
HOLES3_SIGNOFF_CHECKS := holes3-project-checks holes3-event-ports holes3-clock-ctrl-netlist holes3-sync-jitter-bench \
    holes3-reset-start holes3-mode-timing holes3-hold-table holes3-tap-reset-bench
# The clock-gated release's checks run on its own layout and sign-off run (lp/*.mk, tb/activity.mk).
LP_SIGNOFF_CHECKS := lp-project-checks lp-macro-places lp-event-ports lp-clock-ctrl-netlist lp-activity-bench \
    lp-sync-jitter-bench lp-reset-start lp-mode-timing lp-hold-table lp-tap-reset-bench

signoff_level = \
	$(SIGNOFF) run $(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOG_DIR)/$(2).log 2>&1; \
	status=$$?; \
	verdict=$$(tail -1 $(SIGNOFF_LOG_DIR)/$(2).log); \
	echo "$(2): sign-off command exit $$status, $$verdict" >> $(SIGNOFF_SUMMARY); \
	case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed="$$failed $(2):signoff";; esac; \
	for check in $(3); do \
	    if $(SIGNOFF_MAKE) $$check $(4) > $(SIGNOFF_LOG_DIR)/$(2)_$$check.log 2>&1; then \
	        echo "$(2): PASS $$check" >> $(SIGNOFF_SUMMARY); \
	    else \
	        echo "$(2): FAIL $$check (see $(SIGNOFF_LOG_DIR)/$(2)_$$check.log)" >> $(SIGNOFF_SUMMARY); \
	        failed="$$failed $(2):$$check"; \
	    fi; \
	done;

signoff-judge:
	@mkdir -p $(SIGNOFF_LOG_DIR)
	@rm -f $(SIGNOFF_SUMMARY)
	@failed=""; \
	cd $(PROJECT_ROOT) && \
	$(call signoff_level,$(SIGNOFF_CONFIG),bream_ftc,$(SIGNOFF_CHECKS),) \
	$(call signoff_level,$(ECO1_CONFIG),bream_ftc_eco1,$(ECO1_CHECKS),$(ECO1_CHECK_ARGS)) \
	$(call signoff_level,$(GRADE_CONFIG),bream_ftc_1g,$(GRADE_SIGNOFF_CHECKS),) \
	$(call signoff_level,$(HOLES3_CONFIG),bream_ftc_holes3,$(HOLES3_SIGNOFF_CHECKS),) \
	$(call signoff_level,$(LP_CONFIG),bream_ftc_lp,$(LP_SIGNOFF_CHECKS),) \
	if [ -n "$$failed" ]; then echo "NOT SIGNED OFF:$$failed" >> $(SIGNOFF_SUMMARY); \
	else echo "SIGNED OFF" >> $(SIGNOFF_SUMMARY); fi; \
	cat $(SIGNOFF_SUMMARY); \
	[ -z "$$failed" ]
