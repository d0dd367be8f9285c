# WORST PATHS
WORST_PATHS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
WORST_PATHS_RUN ?= $(or $(BUILD_DIR),$(WORST_PATHS_ROOT)/build)/signoff/bream_ftc
WORST_PATHS_OUT ?= $(or $(BUILD_DIR),$(WORST_PATHS_ROOT)/build)/worst_paths/worst_paths.rst
WORST_PATHS_COUNT ?= 5
WORST_PATHS_TITLE ?= Worst timing paths
TCLSH ?= tclsh

.PHONY: worst-paths worst-paths-cases

# A table of an earlier run is removed first, so that a failed run leaves none behind.
worst-paths:
	@rm -f $(WORST_PATHS_OUT)
	@mkdir -p $(dir $(WORST_PATHS_OUT))
	@$(TCLSH) $(WORST_PATHS_ROOT)/scripts/worst_paths.tcl -count $(WORST_PATHS_COUNT) -title "$(WORST_PATHS_TITLE)" \
	    $(WORST_PATHS_RUN) > $(WORST_PATHS_OUT).part || { rm -f $(WORST_PATHS_OUT).part; exit 1; }
	@mv $(WORST_PATHS_OUT).part $(WORST_PATHS_OUT)
	@echo "PASS worst paths: $(WORST_PATHS_OUT)"

# BAD INPUTS
# Each case damages one file of a copy of the run and names the failure that must follow. The copy
# links every file that it leaves as it is.
WORST_PATHS_CASE_DIR ?= $(dir $(WORST_PATHS_OUT))cases
WORST_PATHS_CASE_INPUTS := $(WORST_PATHS_ROOT)/tests/cases/worst_paths
WORST_PATHS_CASE_COUNT := 5
WORST_PATHS_CASES := unparsed_line unreadable_slack short_report endpoint_not_in_report missing_report

worst_paths_file.unparsed_line := timing/func/SS/setup.rpt
worst_paths_fail.unparsed_line := unparsed line
worst_paths_file.unreadable_slack := timing/capture/SS/sta.tsv
worst_paths_fail.unreadable_slack := cannot read slack line
worst_paths_file.short_report := timing/shift/FF/hold.rpt
worst_paths_fail.short_report := paths, fewer than $(WORST_PATHS_CASE_COUNT)
worst_paths_file.endpoint_not_in_report := timing/func/FF/sta.tsv
worst_paths_fail.endpoint_not_in_report := holds no path to u_case.unreported
worst_paths_fail.missing_report := cannot read

WORST_PATHS_LINK = \
	rm -rf $$copy; \
	for mode in func shift capture; do \
	    mkdir -p $$copy/timing/$$mode/SS $$copy/timing/$$mode/FF; \
	    for file in SS/setup.rpt SS/sta.tsv FF/hold.rpt FF/sta.tsv; do \
	        ln -s $(abspath $(WORST_PATHS_RUN))/timing/$$mode/$$file $$copy/timing/$$mode/$$file; \
	    done; \
	done

worst-paths-cases:
	@mkdir -p $(WORST_PATHS_CASE_DIR)
	@copy=$(WORST_PATHS_CASE_DIR)/intact; $(WORST_PATHS_LINK); \
	$(TCLSH) $(WORST_PATHS_ROOT)/scripts/worst_paths.tcl -count $(WORST_PATHS_CASE_COUNT) $$copy > $$copy.rst 2> $$copy.log \
	|| { cat $$copy.log; echo "FAIL worst paths cases: the undamaged copy fails"; exit 1; }
	@failed=""; \
	for case in $(WORST_PATHS_CASES); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) worst-paths-case-$$case || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL worst paths cases:$$failed"; exit 1; fi; \
	echo "PASS worst paths cases: every damaged copy fails as it should"

worst-paths-case-%:
	@copy=$(WORST_PATHS_CASE_DIR)/$*; $(WORST_PATHS_LINK); \
	removed=""; \
	if [ -f $(WORST_PATHS_CASE_INPUTS)/$*.remove ]; then \
	    for file in $$(cat $(WORST_PATHS_CASE_INPUTS)/$*.remove); do \
	        test -L $$copy/$$file || { echo "FAIL worst paths case $*: the copy has no $$file"; exit 1; }; \
	        rm $$copy/$$file; \
	        removed="$$removed $$file"; \
	    done; \
	else \
	    file=$$copy/$(worst_paths_file.$*); \
	    test -L $$file || { echo "FAIL worst paths case $*: the copy has no $(worst_paths_file.$*)"; exit 1; }; \
	    sed -f $(WORST_PATHS_CASE_INPUTS)/$*.sed $$file > $$file.damaged || exit 1; \
	    ! cmp -s $$file $$file.damaged || { echo "FAIL worst paths case $*: the edit changed nothing"; exit 1; }; \
	    mv $$file.damaged $$file; \
	fi; \
	if $(TCLSH) $(WORST_PATHS_ROOT)/scripts/worst_paths.tcl -count $(WORST_PATHS_CASE_COUNT) $$copy > $$copy.rst 2> $$copy.log; then \
	    echo "FAIL worst paths case $*: the damaged copy passed"; exit 1; \
	fi; \
	for text in "$(worst_paths_fail.$*)" $$removed; do \
	    grep -qF -- "$$text" $$copy.log || { cat $$copy.log; echo "FAIL worst paths case $*: the failure does not name '$$text'"; exit 1; }; \
	done; \
	echo "PASS worst paths case $*: $$(cat $$copy.log)"

# WORST HOLD INTO REGISTER FILES AND SCAN LINKS
HOLD_TABLE_RUN ?= $(WORST_PATHS_RUN)
HOLD_TABLE_OUT ?= $(dir $(WORST_PATHS_OUT))hold_table.rst

.PHONY: hold-table hold-table-case
hold-table:
	@rm -f $(HOLD_TABLE_OUT)
	@mkdir -p $(dir $(HOLD_TABLE_OUT))
	@$(TCLSH) $(WORST_PATHS_ROOT)/scripts/hold_table.tcl $(HOLD_TABLE_RUN) > $(HOLD_TABLE_OUT).part \
	    || { rm -f $(HOLD_TABLE_OUT).part; exit 1; }
	@mv $(HOLD_TABLE_OUT).part $(HOLD_TABLE_OUT)
	@echo "PASS hold table: $(HOLD_TABLE_OUT)"

# The table must fail on a copy of the run in which the scan flops of the RVT flavour are listed
# as SLVT.
hold-table-case:
	@copy=$(WORST_PATHS_CASE_DIR)/hold_slvt; $(WORST_PATHS_LINK); \
	file=$$copy/timing/func/FF/sta.tsv; \
	sed -f $(WORST_PATHS_CASE_INPUTS)/../hold_table_slvt.sed $$file > $$file.damaged || exit 1; \
	! cmp -s $$file $$file.damaged || { echo "FAIL hold table case: the edit changed nothing"; exit 1; }; \
	rm $$file; mv $$file.damaged $$file; \
	if $(TCLSH) $(WORST_PATHS_ROOT)/scripts/hold_table.tcl $$copy > $$copy.rst 2> $$copy.log; then \
	    echo "FAIL hold table case: the damaged copy passed"; exit 1; \
	fi; \
	grep -q "is SLVT and holds" $$copy.log || { cat $$copy.log; echo "FAIL hold table case: no SLVT register named"; exit 1; }; \
	echo "PASS hold table case: $$(tail -1 $$copy.log)"

# CONES OF THE SPEED GRADE
# The scoreboard and merge cones that were to miss at 1.0 GHz, in release 1.1's and the grade's
# synthesized netlists, and in their routed layouts with extracted wires. Another netlist can be
# given, for example CONE_RELEASE_NETLIST=$(BUILD_DIR)/synth/bream_ftc.v for release 1.0.
STA ?= sta
CONE_DIR ?= $(or $(BUILD_DIR),$(WORST_PATHS_ROOT)/build)/cones
CONE_RELEASE_NETLIST ?= $(ECO1_DIR)/synth/bream_ftc.v
CONE_RELEASE_SDC ?= $(WORST_PATHS_ROOT)/constraints/func.sdc
CONE_RELEASE_PERIOD ?= 1176
CONE_RELEASE_ROUTED ?= $(ECO1_RESULTS_DIR)/6_final
CONE_GRADE_NETLIST ?= $(GRADE_DIR)/synth/bream_ftc.v
CONE_GRADE_SDC ?= $(GRADE_SRC)/constraints/func.sdc
CONE_GRADE_PERIOD ?= $(GRADE_CORE_PS)
CONE_GRADE_ROUTED ?= $(GRADE_RESULTS_DIR)/6_final

# Arguments: run name, netlist, constraints, clk_core period in ps, SPEF or nothing
CONE_RUN = CONE_LIBS="$(ASAP7_SLOW_LIBS) $(MACRO_LIBS)" CONE_NETLIST=$(2) CONE_SDC=$(3) CONE_PERIOD=$(4) CONE_SPEF=$(5) \
    timeout 1800 $(STA) -no_init -no_splash -threads $(THREADS) -exit $(WORST_PATHS_ROOT)/scripts/cone_compare.tcl \
    > $(CONE_DIR)/$(1).log 2>&1; \
    result=$$?; \
    sed -n '/^Summary/,$$p' $(CONE_DIR)/$(1).log; \
    if [ $$result -ne 0 ]; then \
        grep -q '^FAIL' $(CONE_DIR)/$(1).log && grep '^FAIL' $(CONE_DIR)/$(1).log || tail -5 $(CONE_DIR)/$(1).log; \
        echo "FAIL cone compare ($(1)): exit $$result, see $(CONE_DIR)/$(1).log"; \
        status=1; \
    fi

.PHONY: cone-compare cone-compare-routed cone-compare-case

cone-compare:
	@mkdir -p $(CONE_DIR)
	@status=0; \
	$(call CONE_RUN,release,$(CONE_RELEASE_NETLIST),$(CONE_RELEASE_SDC),$(CONE_RELEASE_PERIOD),); \
	$(call CONE_RUN,grade,$(CONE_GRADE_NETLIST),$(CONE_GRADE_SDC),$(CONE_GRADE_PERIOD),); \
	exit $$status

cone-compare-routed:
	@mkdir -p $(CONE_DIR)
	@status=0; \
	$(call CONE_RUN,release_routed,$(CONE_RELEASE_ROUTED).v,$(CONE_RELEASE_SDC),$(CONE_RELEASE_PERIOD),$(CONE_RELEASE_ROUTED).spef); \
	$(call CONE_RUN,grade_routed,$(CONE_GRADE_ROUTED).v,$(CONE_GRADE_SDC),$(CONE_GRADE_PERIOD),$(CONE_GRADE_ROUTED).spef); \
	exit $$status

# The grade's netlist with release 1.1's constraints must be refused, because their period is not
# the grade's.
cone-compare-case:
	@mkdir -p $(CONE_DIR)
	@status=0; \
	{ $(call CONE_RUN,case_period,$(CONE_GRADE_NETLIST),$(CONE_RELEASE_SDC),$(CONE_GRADE_PERIOD),); } > /dev/null; \
	if [ $$status -eq 0 ]; then echo "FAIL cone compare case: a netlist with another period's constraints passed"; exit 1; fi; \
	grep -q "gives clk_core a period of $(CONE_RELEASE_PERIOD) ps" $(CONE_DIR)/case_period.log \
	    || { cat $(CONE_DIR)/case_period.log; echo "FAIL cone compare case: the failure does not name the period"; exit 1; }; \
	echo "PASS cone compare case: $$(grep '^FAIL' $(CONE_DIR)/case_period.log)"
