# PROJECT CHECKS
# Every check reads the database through its DEF, so that any stage can be checked with
# CHECK_DEF=PATH, for example $(FLOW_RESULTS_DIR)/4_cts.odb.def.
CHECKS_DIR := $(BUILD_DIR)/checks
CHECK_DEF ?= $(FLOW_RESULTS_DIR)/6_final.def
CHECK_SPEF ?= $(wildcard $(basename $(CHECK_DEF)).spef)
CHECK_CHAINS ?= $(dir $(CHECK_DEF))bream_ftc.scan_chains
CHECK_MODES ?= func capture
OPENROAD ?= openroad

CHECK_PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CHECK_LEFS := $(CHECK_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(CHECK_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(CHECK_PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
    $(CHECK_PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CELL_MODEL_DIR := $(CHECK_PLATFORM_DIR)/verilog/stdcell

# LIMITS
CLOCK_INSERTION_LIMIT ?= 350
CLOCK_SKEW_LIMIT ?= 80
VT_SLVT_LIMIT ?= 35
# Die width and height in um, frozen at RTL freeze
OUTLINE_DIE ?= 334.8 66.96

CHECK_ENV = CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF="$(CHECK_DEF)"
CHECK_TIMEOUT = timeout 1800

.PHONY: clock-report vt-share outline scan-shift xcheck project-checks check-def-exists

# A stage's database is written out as DEF by the tool that wrote it.
$(FLOW_RESULTS_DIR)/%.odb.def: $(FLOW_RESULTS_DIR)/%.odb
	$(FLOW_MAKE) $*.odb.def

check-def-exists: $(filter %.odb.def,$(CHECK_DEF))
	@test -f "$(CHECK_DEF)" || { echo "FAIL: no database DEF at $(CHECK_DEF)"; exit 1; }

# CLOCK TREES
# The slow corner is the target's. Another corner's Liberty list can be given for its figures.
CLOCK_REPORT_LIBS ?= $(ASAP7_SLOW_LIBS) $(MACRO_LIBS)
CLOCK_REPORT_CORNER ?= slow
# A release with functional clock gates gives their count, the SRAM clock pins behind them and
# the limits in ps of the SRAM clock lead, which is then reported and judged.
CLOCK_GATES ?= 0
CLOCK_GATED_SRAM_PINS ?= 0
CLOCK_SRAM_LEAD ?=

clock-report: check-def-exists
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for mode in $(CHECK_MODES); do \
	    $(CHECK_ENV) CHECK_LIBS="$(CLOCK_REPORT_LIBS)" CHECK_SPEF="$(CHECK_SPEF)" \
	    CHECK_RC_TCL=$(CHECK_PLATFORM_DIR)/setRC.tcl CHECK_SDC=$(CONSTRAINTS_DIR)/$$mode.sdc \
	    CHECK_MODE=$$mode CHECK_CORNER=$(CLOCK_REPORT_CORNER) \
	    CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	    CLOCK_GATES=$(CLOCK_GATES) CLOCK_GATED_SRAM_PINS=$(CLOCK_GATED_SRAM_PINS) CLOCK_SRAM_LEAD="$(CLOCK_SRAM_LEAD)" \
	        $(CHECK_TIMEOUT) $(OPENROAD) -no_init -exit $(PROJECT_ROOT)/scripts/clock_report.tcl \
	        > $(CHECKS_DIR)/clock_$$mode.log 2>&1; \
	    result=$$?; \
	    sed -n '/^Clock insertion/,$$p' $(CHECKS_DIR)/clock_$$mode.log | tee $(CHECKS_DIR)/clock_$$mode.rpt; \
	    if [ $$result -ne 0 ]; then \
	        grep -q '^FAIL' $(CHECKS_DIR)/clock_$$mode.rpt || { tail -5 $(CHECKS_DIR)/clock_$$mode.log; echo "FAIL clock report ($$mode): exit $$result"; }; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

# The same report at FF, for the integration notes
.PHONY: clock-report-fast
clock-report-fast:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-report CHECKS_DIR=$(CHECKS_DIR)/fast \
	    CLOCK_REPORT_CORNER=fast CLOCK_REPORT_LIBS="$(CHECK_FAST_LIBS) $(MACRO_LIBS)"

# CLOCK GATING CHECKS
# The worst setup and hold at the enable of every functional clock gate, per mode and corner, one
# session each. In shift the tester holds scan_en high, which opens every gate through its test
# enable, so a gate's enable may go untimed there.
GATING_MODES ?= func shift capture
GATING_CORNERS ?= ss ff
GATING_GATES ?= $(CLOCK_GATES)
GATING_UNTIMED_MODES ?= shift
GATING_CASE_TCL ?=

.PHONY: gating-table
gating-table: check-def-exists
	@mkdir -p $(CHECKS_DIR)/gating
	@printf '%-8s %-6s %6s %6s %8s %-40s %8s %s\n' Mode Corner Gates Timed Setup "Worst setup gate" Hold "Worst hold gate" \
	    > $(CHECKS_DIR)/gating_table.rpt; \
	status=0; \
	for corner in $(GATING_CORNERS); do \
	    case $$corner in \
	        ss) libs="$(ASAP7_SLOW_LIBS) $(MACRO_LIBS)" ;; \
	        ff) libs="$(CHECK_FAST_LIBS) $(MACRO_LIBS)" ;; \
	        *) echo "FAIL gating table: no libraries for corner $$corner"; status=1; continue ;; \
	    esac; \
	    for mode in $(GATING_MODES); do \
	        untimed=0; case " $(GATING_UNTIMED_MODES) " in *" $$mode "*) untimed=1 ;; esac; \
	        log=$(CHECKS_DIR)/gating/$${mode}_$$corner.log; \
	        $(CHECK_ENV) CHECK_LIBS="$$libs" CHECK_SPEF="$(CHECK_SPEF)" CHECK_SDC=$(CONSTRAINTS_DIR)/$$mode.sdc \
	        CHECK_MODE=$$mode CHECK_CORNER=$$corner GATING_GATES=$(GATING_GATES) GATING_UNTIMED_OK=$$untimed \
	        GATING_CASE_TCL=$(GATING_CASE_TCL) \
	            $(CHECK_TIMEOUT) $(OPENROAD) -no_init -threads $(THREADS) -exit $(PROJECT_ROOT)/scripts/gating_table.tcl \
	            > $$log 2>&1; \
	        result=$$?; \
	        sed -n 's/^Gating //p' $$log >> $(CHECKS_DIR)/gating_table.rpt; \
	        if [ $$result -ne 0 ] || ! grep -q '^PASS gating table' $$log; then \
	            grep -A20 -E '^Gating ' $$log | grep -E '^  |^FAIL' || { tail -5 $$log; echo "FAIL gating table: $$mode at $$corner, exit $$result"; }; \
	            status=1; \
	        fi; \
	    done; \
	done; \
	cat $(CHECKS_DIR)/gating_table.rpt; \
	[ $$(grep -c . $(CHECKS_DIR)/gating_table.rpt) -gt 1 ] || { echo "FAIL gating table: no row"; exit 1; }; \
	if [ $$status -ne 0 ]; then echo "FAIL gating table"; exit 1; fi; \
	echo "PASS gating table: $(GATING_MODES) at $(GATING_CORNERS)"

# The table must fail where one gate's enable is due a whole period earlier than the gate allows.
.PHONY: gating-table-case
gating-table-case: check-def-exists
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gating-table GATING_MODES=func GATING_CORNERS=ss \
	    GATING_CASE_TCL=$(PROJECT_ROOT)/tests/cases/gating_late_enable.tcl CHECKS_DIR=$(CHECKS_DIR)/gating_case \
	    > $(CHECKS_DIR)/gating_case.out 2>&1; then \
	    echo "FAIL gating table case: the late enable passed"; exit 1; \
	fi; \
	line=$$(grep -m1 -E '^  setup -?[0-9.]+ ps at ' $(CHECKS_DIR)/gating_case.out); \
	[ -n "$$line" ] || { tail -5 $(CHECKS_DIR)/gating_case.out; echo "FAIL gating table case: no setup miss at a gate"; exit 1; }; \
	echo "PASS gating table case:$$line"

# THRESHOLD VOLTAGE MIX
vt-share: check-def-exists
	@mkdir -p $(CHECKS_DIR)
	@$(CHECK_ENV) VT_SLVT_LIMIT=$(VT_SLVT_LIMIT) \
	    $(CHECK_TIMEOUT) $(OPENROAD) -no_init -exit $(PROJECT_ROOT)/scripts/vt_share.tcl > $(CHECKS_DIR)/vt_share.log 2>&1; \
	result=$$?; \
	sed -n '/^Threshold/,$$p' $(CHECKS_DIR)/vt_share.log | tee $(CHECKS_DIR)/vt_share.rpt; \
	[ $$result -eq 0 ] || { grep -q '^FAIL' $(CHECKS_DIR)/vt_share.rpt || { tail -5 $(CHECKS_DIR)/vt_share.log; echo "FAIL vt share: exit $$result"; }; exit 1; }

# OUTLINE
outline: check-def-exists
	@mkdir -p $(CHECKS_DIR)
	@$(CHECK_ENV) OUTLINE_DIE="$(OUTLINE_DIE)" \
	    $(CHECK_TIMEOUT) $(OPENROAD) -no_init -exit $(PROJECT_ROOT)/scripts/outline.tcl > $(CHECKS_DIR)/outline.log 2>&1; \
	result=$$?; \
	sed -n '/^Outline/,$$p' $(CHECKS_DIR)/outline.log | tee $(CHECKS_DIR)/outline.rpt; \
	[ $$result -eq 0 ] || { grep -q '^FAIL' $(CHECKS_DIR)/outline.rpt || { tail -5 $(CHECKS_DIR)/outline.log; echo "FAIL outline: exit $$result"; }; exit 1; }

# FUNCTIONAL CLOCK PERIODS
# In ps, for the scan shift, four-state and scan enable checks. clk_cfg is clk_core divided by two.
CORE_CLK_PERIOD ?= 1176
TAP_CLK_PERIOD ?= 1280

# SCAN SHIFT
# The flow's netlist of the same stage is simulated where there is one, and otherwise a netlist
# is written from the DEF. Either way it matches the chain definition of its run.
CHECK_NETLIST ?= $(wildcard $(basename $(CHECK_DEF)).v)
SCAN_NETLIST = $(or $(CHECK_NETLIST),$(CHECKS_DIR)/scan_shift/netlist.v)

scan-shift: check-def-exists
	@mkdir -p $(CHECKS_DIR)/scan_shift
	@if [ -z "$(CHECK_NETLIST)" ]; then \
	    $(CHECK_ENV) CHECK_NETLIST=$(SCAN_NETLIST) $(CHECK_TIMEOUT) $(OPENROAD) -no_init -exit \
	        $(PROJECT_ROOT)/scripts/def_netlist.tcl > $(CHECKS_DIR)/scan_shift/netlist.log 2>&1 \
	    || { tail -5 $(CHECKS_DIR)/scan_shift/netlist.log; echo "FAIL scan shift: no netlist written from $(CHECK_DEF)"; exit 1; }; \
	fi
	@SIM_RUN="$(SIM_RUN)" SIM_NETLIST_ARGS="$(SIM_NETLIST_ARGS)" CELL_MODEL_DIR=$(CELL_MODEL_DIR) \
	    CORE_PERIOD_PS=$(CORE_CLK_PERIOD) TAP_PERIOD_PS=$(TAP_CLK_PERIOD) \
	    $(CHECK_TIMEOUT) $(PROJECT_ROOT)/scripts/scan_shift.sh $(SCAN_NETLIST) "$(CHECK_CHAINS)" $(CHECKS_DIR)/scan_shift \
	    | tee $(CHECKS_DIR)/scan_shift.rpt; \
	grep -q '^PASS scan shift' $(CHECKS_DIR)/scan_shift.rpt

# FOUR-STATE RESET
# The design description names the RTL files, from the project's root.
XCHECK_DESIGN ?= $(PROJECT_ROOT)/design.json

xcheck:
	@mkdir -p $(CHECKS_DIR)/xcheck
	@SIM_RUN="$(SIM_RUN)" CELL_MODEL_DIR=$(CELL_MODEL_DIR) DESIGN_JSON=$(XCHECK_DESIGN) \
	    CORE_PERIOD_PS=$(CORE_CLK_PERIOD) TAP_PERIOD_PS=$(TAP_CLK_PERIOD) \
	    $(CHECK_TIMEOUT) $(PROJECT_ROOT)/scripts/xcheck.sh $(CHECKS_DIR)/xcheck | tee $(CHECKS_DIR)/xcheck.rpt; \
	grep -q '^PASS four-state check' $(CHECKS_DIR)/xcheck.rpt

# SCAN ENABLE
# Both test modes hold scan_en constant, so its own net is timed here at the slow and the fast
# corner, against the windows that the specification derives. Where the flow wrote no SPEF beside
# the DEF, the hand-off extraction stands in. The kit's extraction rules have one corner, so both
# corners read the same file.
SCAN_ENABLE_SPEF ?= $(or $(CHECK_SPEF),$(wildcard $(VIEWS_DIR)/bream_ftc_ss.spef))
SCAN_ENABLE_CORNERS ?= ss ff
SCAN_CLK_PERIOD ?= 10000
# The tester leaves out the first scan_clk rise after scan_en falls.
SCAN_ENABLE_CAPTURE_GAP ?= 15000
# Setup or hold time at a sink, above the largest SE setup in the kit's tables (122 ps)
SCAN_ENABLE_ALLOWANCE ?= 150
# The clock controllers' two test clock gates, and the functional clock gates of a release with
# gated clocks, whose test enable is scan_en
SCAN_ENABLE_TEST_GATES ?= 2
SCAN_ENABLE_FUNCTIONAL_GATES ?= 0

# The kit has two fast views of the RVT simple cells. The first, of the same release as the
# others, is taken.
CHECK_FAST_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
    $(firstword $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*)))))

.PHONY: scan-enable scan-enable-case
scan-enable: check-def-exists
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for corner in $(SCAN_ENABLE_CORNERS); do \
	    case $$corner in \
	        ss) libs="$(ASAP7_SLOW_LIBS) $(MACRO_LIBS)" ;; \
	        ff) libs="$(CHECK_FAST_LIBS) $(MACRO_LIBS)" ;; \
	        *) echo "FAIL scan enable: no libraries for corner $$corner"; status=1; continue ;; \
	    esac; \
	    $(CHECK_ENV) CHECK_LIBS="$$libs" CHECK_SPEF="$(SCAN_ENABLE_SPEF)" SCAN_ENABLE_CORNER=$$corner \
	    SCAN_CLK_PERIOD=$(SCAN_CLK_PERIOD) CORE_CLK_PERIOD=$(CORE_CLK_PERIOD) TAP_CLK_PERIOD=$(TAP_CLK_PERIOD) \
	    SCAN_ENABLE_CAPTURE_GAP=$(SCAN_ENABLE_CAPTURE_GAP) SCAN_ENABLE_ALLOWANCE=$(SCAN_ENABLE_ALLOWANCE) \
	    CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) SCAN_ENABLE_TEST_GATES=$(SCAN_ENABLE_TEST_GATES) \
	    SCAN_ENABLE_FUNCTIONAL_GATES=$(SCAN_ENABLE_FUNCTIONAL_GATES) \
	        $(CHECK_TIMEOUT) $(OPENROAD) -no_init -threads $(THREADS) -exit $(PROJECT_ROOT)/scripts/scan_enable.tcl \
	        > $(CHECKS_DIR)/scan_enable_$$corner.log 2>&1; \
	    result=$$?; \
	    sed -n '/^Scan enable arrival/,$$p' $(CHECKS_DIR)/scan_enable_$$corner.log | tee $(CHECKS_DIR)/scan_enable_$$corner.rpt; \
	    if [ $$result -ne 0 ] || ! grep -q '^PASS scan enable:' $(CHECKS_DIR)/scan_enable_$$corner.rpt; then \
	        grep -q '^FAIL' $(CHECKS_DIR)/scan_enable_$$corner.rpt || { tail -5 $(CHECKS_DIR)/scan_enable_$$corner.log; echo "FAIL scan enable: $$corner corner, exit $$result"; }; \
	        status=1; \
	    fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL scan enable: a window or check missed"; exit 1; fi; \
	echo "PASS scan enable: every window met at $(SCAN_ENABLE_CORNERS)"

# The check must fail on a copy of the layout in which one scan flop's SE pin is off the scan_en net.
SCAN_ENABLE_CASE_DIR = $(CHECKS_DIR)/scan_enable_case

scan-enable-case: check-def-exists
	@mkdir -p $(SCAN_ENABLE_CASE_DIR)
	@sed -f $(PROJECT_ROOT)/tests/cases/scan_enable_open_se.sed $(CHECK_DEF) > $(SCAN_ENABLE_CASE_DIR)/open_se.def
	@! cmp -s $(CHECK_DEF) $(SCAN_ENABLE_CASE_DIR)/open_se.def || { echo "FAIL scan enable case: the edit changed nothing"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-enable SCAN_ENABLE_CORNERS=ss \
	    CHECK_DEF=$(SCAN_ENABLE_CASE_DIR)/open_se.def SCAN_ENABLE_SPEF="$(SCAN_ENABLE_SPEF)" CHECKS_DIR=$(SCAN_ENABLE_CASE_DIR); then \
	    echo "FAIL scan enable case: the damaged layout passed"; exit 1; \
	fi; \
	echo "PASS scan enable case: the damaged layout fails"

# The check must also fail on a copy of the layout in which one functional clock gate's SE pin is
# off the scan_en net. It runs on a layout with such gates.
SCAN_ENABLE_GATE_CASE_DIR = $(CHECKS_DIR)/scan_enable_gate_case

.PHONY: scan-enable-gate-case
scan-enable-gate-case: check-def-exists
	@mkdir -p $(SCAN_ENABLE_GATE_CASE_DIR)
	@sed -f $(PROJECT_ROOT)/tests/cases/scan_enable_gate_open_se.sed $(CHECK_DEF) > $(SCAN_ENABLE_GATE_CASE_DIR)/gate_open_se.def
	@! cmp -s $(CHECK_DEF) $(SCAN_ENABLE_GATE_CASE_DIR)/gate_open_se.def || { echo "FAIL scan enable gate case: the edit changed nothing"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-enable SCAN_ENABLE_CORNERS=ss \
	    CHECK_DEF=$(SCAN_ENABLE_GATE_CASE_DIR)/gate_open_se.def SCAN_ENABLE_SPEF="$(SCAN_ENABLE_SPEF)" \
	    CHECKS_DIR=$(SCAN_ENABLE_GATE_CASE_DIR) > $(SCAN_ENABLE_GATE_CASE_DIR)/run.out 2>&1; then \
	    echo "FAIL scan enable gate case: the damaged layout passed"; exit 1; \
	fi; \
	line=$$(grep -m1 'functional clock gates, first missed' $(SCAN_ENABLE_GATE_CASE_DIR)/run.out); \
	[ -n "$$line" ] || { tail -5 $(SCAN_ENABLE_GATE_CASE_DIR)/run.out; echo "FAIL scan enable gate case: the failure does not name the gate"; exit 1; }; \
	echo "PASS scan enable gate case:$$line"

# ALL CHECKS
# Every check runs even when an earlier one fails, and the summary names those that failed.
project-checks:
	@failed=""; \
	for target in clock-report clock-report-fast vt-share outline scan-shift xcheck scan-enable; do \
	    echo "== $$target"; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL project checks:$$failed"; exit 1; fi; \
	echo "PASS project checks"

# SETUP SLACK BY MODE
# On the placed layout the clocks carry their planned latency, and the allowed miss is 5% of the
# core period.
MODE_WNS_LIMIT ?= 59
MODE_TIMING_DEF ?= $(PLACED_DEF)
MODE_PATH_COUNT ?= 0
MODE_CLOCK_TREE_BUILT ?= 0

.PHONY: mode-timing
mode-timing: $(MODE_TIMING_DEF)
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for mode in func shift capture; do \
	    CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF="$(MODE_TIMING_DEF)" CHECK_LIBS="$(ASAP7_SLOW_LIBS) $(MACRO_LIBS)" \
	    CHECK_SPEF="$(MODE_TIMING_SPEF)" CHECK_RC_TCL=$(CHECK_PLATFORM_DIR)/setRC.tcl \
	    CHECK_SDC=$(CONSTRAINTS_DIR)/$$mode.sdc CHECK_MODE=$$mode MODE_WNS_LIMIT=$(MODE_WNS_LIMIT) MODE_PATH_COUNT=$(MODE_PATH_COUNT) \
	    MODE_CLOCK_TREE_BUILT=$(MODE_CLOCK_TREE_BUILT) \
	        $(CHECK_TIMEOUT) $(OPENROAD) -no_init -exit $(PROJECT_ROOT)/scripts/mode_timing.tcl \
	        > $(CHECKS_DIR)/timing_$$mode.log 2>&1; \
	    result=$$?; \
	    sed -n '/^Timing by clock/,$$p' $(CHECKS_DIR)/timing_$$mode.log | tee $(CHECKS_DIR)/timing_$$mode.rpt; \
	    if [ $$result -ne 0 ]; then \
	        grep -q '^FAIL' $(CHECKS_DIR)/timing_$$mode.rpt || { tail -5 $(CHECKS_DIR)/timing_$$mode.log; echo "FAIL timing ($$mode): exit $$result"; }; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

# EVENT OUTPUT PORTS
# The registers of evt_data and evt_valid get their clock early enough at SS for the top's share
# of the period, and evt_valid's register drives its port path alone.
EVENT_CLOCK_LIMIT ?= 280
EVENT_VALID_ALONE ?= 1

.PHONY: event-ports
event-ports: check-def-exists
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for mode in $(CHECK_MODES); do \
	    $(CHECK_ENV) CHECK_LIBS="$(ASAP7_SLOW_LIBS) $(MACRO_LIBS)" CHECK_SPEF="$(CHECK_SPEF)" \
	    CHECK_RC_TCL=$(CHECK_PLATFORM_DIR)/setRC.tcl CHECK_SDC=$(CONSTRAINTS_DIR)/$$mode.sdc \
	    CHECK_MODE=$$mode EVENT_CLOCK_LIMIT=$(EVENT_CLOCK_LIMIT) EVENT_VALID_ALONE=$(EVENT_VALID_ALONE) \
	        $(CHECK_TIMEOUT) $(OPENROAD) -no_init -exit $(PROJECT_ROOT)/scripts/event_ports.tcl \
	        > $(CHECKS_DIR)/event_ports_$$mode.log 2>&1; \
	    result=$$?; \
	    sed -n '/^Event output registers/,$$p' $(CHECKS_DIR)/event_ports_$$mode.log | tee $(CHECKS_DIR)/event_ports_$$mode.rpt; \
	    if [ $$result -ne 0 ] || ! grep -q '^PASS event ports' $(CHECKS_DIR)/event_ports_$$mode.rpt; then \
	        grep -q '^FAIL' $(CHECKS_DIR)/event_ports_$$mode.rpt || { tail -5 $(CHECKS_DIR)/event_ports_$$mode.log; echo "FAIL event ports ($$mode): exit $$result"; }; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

# The check must fail where the registers' clock is later than the limit it is given.
EVENT_PORTS_CASE_LIMIT ?= 200

.PHONY: event-ports-case
event-ports-case: check-def-exists
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) event-ports CHECK_MODES=func \
	    EVENT_CLOCK_LIMIT=$(EVENT_PORTS_CASE_LIMIT) CHECKS_DIR=$(CHECKS_DIR)/event_ports_case > /dev/null 2>&1; then \
	    echo "FAIL event ports case: passed with a limit of $(EVENT_PORTS_CASE_LIMIT) ps"; exit 1; \
	fi; \
	grep -q "register clock arrival .* over $(EVENT_PORTS_CASE_LIMIT) ps" $(CHECKS_DIR)/event_ports_case/event_ports_func.rpt \
	    || { echo "FAIL event ports case: the failure does not name the clock arrival"; exit 1; }; \
	echo "PASS event ports case: $$(grep '^FAIL' $(CHECKS_DIR)/event_ports_case/event_ports_func.rpt)"
