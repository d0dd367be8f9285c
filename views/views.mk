# HAND-OFF VIEWS
# Every view is written from the final layout in VIEWS_FLOW_DIR, which can name another run's
# folder. They are release 1.1's, from the ECO's layout. The target views-1.0 writes release 1.0's.
VIEWS_DIR ?= $(BUILD_DIR)/views
VIEWS_LOG_DIR ?= $(VIEWS_DIR)/logs
VIEWS_FLOW_DIR ?= $(ECO1_FLOW_DIR)
VIEWS_DEF ?= $(VIEWS_FLOW_DIR)/final.def
VIEWS_GDS ?= $(VIEWS_FLOW_DIR)/final.gds
VIEWS_CHAINS ?= $(ECO1_RESULTS_DIR)/bream_ftc.scan_chains
VIEWS_CORNERS := ss tt ff
VIEWS_RELEASE ?= 1.1

# PLATFORM
VIEWS_PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
VIEWS_LIB_DIR := $(VIEWS_PLATFORM_DIR)/lib/NLDM
VIEWS_LEFS := $(VIEWS_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(VIEWS_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(VIEWS_PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
    $(VIEWS_PLATFORM_DIR)/lef/fakeregfile_128x64.lef
VIEWS_RC_RULES := $(VIEWS_PLATFORM_DIR)/rcx_patterns.rules

# The register files have one typical view, which every corner reads.
views_corner_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(VIEWS_LIB_DIR)/asap7sc7p5t_, \
    AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
    SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib)) \
    $(VIEWS_LIB_DIR)/fakeregfile_64x64.lib $(VIEWS_LIB_DIR)/fakeregfile_128x64.lib

# SESSIONS
# Each session runs one script under the flow's make, with the router or with plain OpenROAD, and
# keeps its log in VIEWS_LOG_DIR. On failure the end of the log is shown.
VIEWS_ENV = VIEW_LEFS="$(VIEWS_LEFS)" VIEW_DEF=$(abspath $(VIEWS_DEF))
views_session = @echo "$(4): $(VIEWS_LOG_DIR)/$(4).log"; $(VIEWS_ENV) $(2) $(1) RUN_SCRIPT=$(PROJECT_ROOT)/views/$(3).tcl \
    WORK_HOME=$(VIEWS_LOG_DIR)/flow RUN_LOG_NAME_STEM=$(4) > $(VIEWS_LOG_DIR)/$(4).log 2>&1 \
    || { tail -20 $(VIEWS_LOG_DIR)/$(4).log; echo "FAIL views: $(4)"; exit 1; }

# TIMING MODELS BY MODE
# The functional mode has a model at every corner, the test modes at the two sign-off corners.
VIEWS_MODES := func shift capture
VIEWS_MODEL_CORNERS_func := ss tt ff
VIEWS_MODEL_CORNERS_shift := ss ff
VIEWS_MODEL_CORNERS_capture := ss ff
VIEWS_MODELS := $(foreach mode,$(VIEWS_MODES),$(addprefix $(mode)_,$(VIEWS_MODEL_CORNERS_$(mode))))

VIEWS_FILES := $(addprefix $(VIEWS_DIR)/,bream_ftc.gds bream_ftc.lef bream_ftc.v bream_ftc.scan_chains \
    $(foreach corner,$(VIEWS_CORNERS),bream_ftc_$(corner).spef) $(foreach model,$(VIEWS_MODELS),bream_ftc_$(model).lib) \
    $(addsuffix .sdc,$(VIEWS_MODES)) README)

.PHONY: views views-check views-1.0
views: $(VIEWS_FILES)
	@cat $(VIEWS_DIR)/README
	@ls -l $(VIEWS_FILES)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-check

views-1.0:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views VIEWS_DIR=$(BUILD_DIR)/views_1_0 \
	    VIEWS_FLOW_DIR=$(FLOW_WORK_DIR) VIEWS_CHAINS=$(FLOW_RESULTS_DIR)/bream_ftc.scan_chains VIEWS_RELEASE=1.0

$(VIEWS_DIR) $(VIEWS_LOG_DIR):
	mkdir -p $@

# LAYOUT AND CHAINS
$(VIEWS_DIR)/bream_ftc.gds: $(VIEWS_GDS) | $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/bream_ftc.scan_chains: $(VIEWS_CHAINS) | $(VIEWS_DIR)
	cp $< $@

# ABSTRACT AND NETLIST
# One session writes both, so they come from the same read of the layout.
$(VIEWS_DIR)/bream_ftc.lef: $(VIEWS_DEF) $(PROJECT_ROOT)/views/abstract.tcl | $(VIEWS_LOG_DIR)
	$(call views_session,$(FLOW_MAKE) run,VIEW_LEF_FILE=$@ VIEW_NETLIST=$(VIEWS_DIR)/bream_ftc.v,abstract,abstract)
	test -s $@ && test -s $(VIEWS_DIR)/bream_ftc.v

$(VIEWS_DIR)/bream_ftc.v: $(VIEWS_DIR)/bream_ftc.lef

# PARASITICS
# Extraction runs in plain OpenROAD, whose values sign-off also uses. The router's own extraction
# guesses the layer resistance and gave 9% more capacitance on the same layout.
$(VIEWS_DIR)/bream_ftc_ss.spef: $(VIEWS_DEF) $(VIEWS_RC_RULES) $(PROJECT_ROOT)/views/extract.tcl | $(VIEWS_LOG_DIR)
	$(call views_session,$(OPEN_TOOL_RUN),VIEW_RC_RULES=$(VIEWS_RC_RULES) VIEW_SPEF=$@,extract,extract)
	test -s $@

# The extraction rules hold one corner, so the other corners get copies.
$(VIEWS_DIR)/bream_ftc_tt.spef $(VIEWS_DIR)/bream_ftc_ff.spef: $(VIEWS_DIR)/bream_ftc_ss.spef
	cp $< $@

# CONSTRAINTS
# Each mode's constraints are written out as one file by views/expand_sdc.tcl, with every shared
# file that they source put in place of its source line.
$(VIEWS_DIR)/%.sdc: $(CONSTRAINTS_DIR)/%.sdc $(wildcard $(CONSTRAINTS_DIR)/*.tcl) \
        $(PROJECT_ROOT)/views/expand_sdc.tcl | $(VIEWS_DIR)
	tclsh $(PROJECT_ROOT)/views/expand_sdc.tcl $< $@

# The driving cell would be counted into every arc of a timing model, so it is left out there.
define views_model_sdc
$(VIEWS_LOG_DIR)/$(1)_model.sdc: $(VIEWS_DIR)/$(1).sdc | $(VIEWS_LOG_DIR)
	sed '/^[[:space:]]*set_driving_cell/d' $$< > $$@
endef

$(foreach mode,$(VIEWS_MODES),$(eval $(call views_model_sdc,$(mode))))

# TIMING MODELS
# Each model has a session of its own with only its corner's Liberty loaded, because with several
# corners loaded every model took the slow clock-to-output delays.
VIEWS_LIB_CORNER_ss := SS
VIEWS_LIB_CORNER_tt := TT
VIEWS_LIB_CORNER_ff := FF

define views_timing_model
$(VIEWS_DIR)/bream_ftc_$(1)_$(2).lib: $(VIEWS_DEF) $(VIEWS_DIR)/bream_ftc_$(2).spef $(VIEWS_LOG_DIR)/$(1)_model.sdc \
        $(call views_corner_libs,$(VIEWS_LIB_CORNER_$(2))) $(PROJECT_ROOT)/views/timing_model.tcl
	$$(call views_session,$$(FLOW_MAKE) run,VIEW_LIBS="$(call views_corner_libs,$(VIEWS_LIB_CORNER_$(2)))" \
	    VIEW_SPEF=$$(VIEWS_DIR)/bream_ftc_$(2).spef VIEW_SDC=$$(VIEWS_LOG_DIR)/$(1)_model.sdc \
	    VIEW_LIBRARY=bream_ftc_$(1)_$(2) VIEW_LIBERTY=$$@,timing_model,timing_model_$(1)_$(2))
	test -s $$@
endef

$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_MODEL_CORNERS_$(mode)),\
    $(eval $(call views_timing_model,$(mode),$(corner)))))

# VIEWS CHECK
# Every view is read back and held to the others, to the frozen outline, to the pin plan and to the
# port budgets. A missing or unreadable view fails.
VIEWS_CHECK_REPORT = $(VIEWS_LOG_DIR)/check_views.rpt

views-check: | $(VIEWS_LOG_DIR)
	@VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODELS="$(VIEWS_MODELS)" VIEWS_MODES="$(VIEWS_MODES)" VIEWS_BUDGETS='$(VIEWS_BUDGETS)' \
	    VIEWS_SPEFS="$(foreach corner,$(VIEWS_CORNERS),bream_ftc_$(corner).spef)" OUTLINE_DIE="$(OUTLINE_DIE)" \
	    tclsh $(PROJECT_ROOT)/views/check_views.tcl > $(VIEWS_CHECK_REPORT) 2>&1; \
	status=$$?; \
	cat $(VIEWS_CHECK_REPORT); \
	if [ $$status -ne 0 ]; then \
	    grep -q '^FAIL views check' $(VIEWS_CHECK_REPORT) || echo "FAIL views check: exit $$status"; \
	    exit 1; \
	fi; \
	grep -q '^PASS views check' $(VIEWS_CHECK_REPORT)

# BAD VIEWS
# Each case in tests/cases/views_*.sed damages one view ('# view FILE') in a folder of links to the
# views, and the check must then fail on every item that it names ('# fails ITEM').
VIEWS_CASES_DIR = $(VIEWS_LOG_DIR)/cases

.PHONY: views-check-cases
views-check-cases: | $(VIEWS_LOG_DIR)
	@failed=""; \
	for case in $(PROJECT_ROOT)/tests/cases/views_*.sed; do \
	    name=$$(basename $$case .sed); \
	    view=$$(sed -n 's/^# view //p' $$case); \
	    folder=$(VIEWS_CASES_DIR)/$$name; \
	    rm -rf $$folder; mkdir -p $$folder; \
	    for file in $(VIEWS_FILES); do ln -s $$file $$folder/; done; \
	    rm -f $$folder/$$view; \
	    sed -f $$case $(VIEWS_DIR)/$$view > $$folder/$$view || { failed="$$failed $$name"; continue; }; \
	    VIEWS_DIR=$$folder VIEWS_MODELS="$(VIEWS_MODELS)" VIEWS_MODES="$(VIEWS_MODES)" VIEWS_BUDGETS='$(VIEWS_BUDGETS)' \
	        VIEWS_SPEFS="$(foreach corner,$(VIEWS_CORNERS),bream_ftc_$(corner).spef)" OUTLINE_DIE="$(OUTLINE_DIE)" \
	        tclsh $(PROJECT_ROOT)/views/check_views.tcl > $$folder/check_views.rpt 2>&1; \
	    status=$$?; \
	    missing=""; \
	    sed -n 's/^# fails //p' $$case > $$folder/expected; \
	    while read -r item; do \
	        grep -q "^FAIL $$item:" $$folder/check_views.rpt || missing="$$missing, $$item"; \
	    done < $$folder/expected; \
	    grep '^FAIL' $$folder/check_views.rpt | sed "s|^|$$name: |"; \
	    if [ $$status -eq 0 ] || [ -n "$$missing" ]; then \
	        echo "FAIL views case $$name: check exit $$status, not failed on$${missing#,}"; failed="$$failed $$name"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL views cases:$$failed"; exit 1; fi; \
	echo "PASS views cases: the check fails on every damaged view"

# NOTES FOR THE TOP
define VIEWS_README
Bream-FTC hand-off views, release $(VIEWS_RELEASE)

The register file macros (fakeregfile_64x64 and fakeregfile_128x64) have no layout in the PDK, so
their cells in bream_ftc.gds are empty. Their layout must be merged at the top.

Timing models
-------------

Each Liberty model is written from the routed layout in a session of its own, with only its
corner's libraries loaded, the extracted parasitics and propagated clocks. It is written from one
mode's constraints with the set_driving_cell line left out, and its library name is its file name.

========================  =======  ======  ============  ==============================================
Model                     Mode     Corner  Written from  Held by case analysis
========================  =======  ======  ============  ==============================================
bream_ftc_func_ss.lib     func     SS      func.sdc      test_mode 0, scan_en 0
bream_ftc_func_tt.lib     func     TT      func.sdc      test_mode 0, scan_en 0
bream_ftc_func_ff.lib     func     FF      func.sdc      test_mode 0, scan_en 0
bream_ftc_shift_ss.lib    shift    SS      shift.sdc     test_mode 1, scan_en 1, clk_core 0, clk_tap 0
bream_ftc_shift_ff.lib    shift    FF      shift.sdc     test_mode 1, scan_en 1, clk_core 0, clk_tap 0
bream_ftc_capture_ss.lib  capture  SS      capture.sdc   test_mode 1, scan_en 0
bream_ftc_capture_ff.lib  capture  FF      capture.sdc   test_mode 1, scan_en 0
========================  =======  ======  ============  ==============================================

A model is valid only where the top holds the same ports at the same values, and those ports have
no arcs in it. The models contain the block's 5% on-chip variation derate, and 10% on the register
files, whose timing is a typical view at every corner and is an estimate. The setup and hold arcs
leave out clock uncertainty, which the top's constraints must add. In shift every port is timed
against scan_clk. In capture the AXI ports are timed against scan_clk, while the tap, event and
reset ports and most scan ports keep clk_core or clk_tap. Because the reset synchronizers are
bypassed in test mode, the shift and capture models also have combinational arcs from cfg_rst_n
to the AXI ready and valid outputs.

Paths that the models cannot carry
----------------------------------

A model holds only arcs between the ports and the registers next to them, each against a periodic
clock at its pin. The top must time the following on the netlist, with bream_ftc.v, the SPEF of
the corner and the mode's SDC:

* The crossings between clk_tap and clk_core, and in capture between scan_clk and clk_core. The
  block bounds them with set_max_delay -ignore_clock_latency to one core period and cuts their
  hold checks. No model has an arc for them, so a flat timing of the ASIC must take them from
  the netlist with the block's constraints.
* The paths between clk_core and clk_cfg. The block times them with both clocks' rising edges
  aligned at its pins. The top must deliver the two clocks aligned and time these paths flat
  with its own arrival times.
* The clock controllers' two capture pulses. The capture models take clk_core and clk_tap as
  free-running clocks at their functional periods. That each controller passes exactly two pulses
  after scan_en falls is shown by simulation of the controllers, not by timing. scan_en is held
  constant in both test modes, so its path to the controllers and to every scan flop is in no
  model. It must reach every flop before the first capture pulse, which comes at least three fast
  clock cycles after its fall at the pin. The layout flow times it to one clk_core period from
  the pin, and the top must time its own delay to the pin together with that path.
* The bounds of set_max_delay -ignore_clock_latency on ports: the reset ports in every mode, the
  scan ports, the functional ports in shift and the AXI ports in capture. A model gives these
  ports ordinary setup and clock-to-output arcs against a clock edge, and drops the exceptions
  that end on an output. The reset ports are asynchronous in func and are synchronized inside.

Parasitics and constraints
--------------------------

The extraction rules of the PDK have one corner, so the three SPEF files contain the same values.

The constraints take the planned clock latency unless ::clock_tree_built is set to 1 before they
are read. Set it when timing the routed block.
endef

$(VIEWS_DIR)/README: $(PROJECT_ROOT)/views/views.mk | $(VIEWS_DIR)
	$(file >$@,$(VIEWS_README))
