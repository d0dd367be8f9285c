# FULL SIGN-OFF
# The build stops at the first stage that fails, since later stages would judge stale results. The
# sign-off command and the project's checks then all run, and the summary names each one's result.
SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_FLAGS ?=
SIGNOFF_LOG_DIR = $(BUILD_DIR)/signoff/logs
SIGNOFF_SUMMARY = $(BUILD_DIR)/signoff/summary.txt
SIGNOFF_MAKE = $(MAKE) --no-print-directory -C $(PROJECT_ROOT) -f $(firstword $(MAKEFILE_LIST))
SIGNOFF_CHECKS := project-checks clock-ctrl-bench sync-jitter-bench mode-timing

.PHONY: signoff signoff-build signoff-judge

signoff:
	$(SIGNOFF_MAKE) signoff-build
	$(SIGNOFF_MAKE) signoff-judge

# CLEAN BUILD
signoff-build:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(FLOW_WORK_DIR) $(VIEWS_DIR) $(CHECKS_DIR) $(CLOCK_CTRL_BUILD) $(BUILD_DIR)/signoff
	$(SIGNOFF_MAKE) synth
	$(SIGNOFF_MAKE) equiv
	$(SIGNOFF_MAKE) place
	$(SIGNOFF_MAKE) final
	$(SIGNOFF_MAKE) views

# SIGN-OFF AND PROJECT CHECKS
signoff-judge:
	@mkdir -p $(SIGNOFF_LOG_DIR)
	@failed=""; \
	cd $(PROJECT_ROOT) && $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOG_DIR)/signoff.log 2>&1; \
	status=$$?; \
	verdict=$$(tail -1 $(SIGNOFF_LOG_DIR)/signoff.log); \
	echo "sign-off command: exit $$status, $$verdict" > $(SIGNOFF_SUMMARY); \
	case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed="signoff";; esac; \
	for check in $(SIGNOFF_CHECKS); do \
	    if $(SIGNOFF_MAKE) $$check > $(SIGNOFF_LOG_DIR)/$$check.log 2>&1; then \
	        echo "PASS $$check" >> $(SIGNOFF_SUMMARY); \
	    else \
	        echo "FAIL $$check (see $(SIGNOFF_LOG_DIR)/$$check.log)" >> $(SIGNOFF_SUMMARY); \
	        failed="$$failed $$check"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "NOT SIGNED OFF:$$failed" >> $(SIGNOFF_SUMMARY); \
	else echo "SIGNED OFF" >> $(SIGNOFF_SUMMARY); fi; \
	cat $(SIGNOFF_SUMMARY); \
	[ -z "$$failed" ]
