# HAND-OFF VIEWS
# Every view is written from the final layout in VIEWS_FLOW_DIR, which can name another run's
# folder, for example VIEWS_FLOW_DIR=build/flow_route/rel.
VIEWS_DIR ?= $(BUILD_DIR)/views
VIEWS_LOG_DIR ?= $(VIEWS_DIR)/logs
VIEWS_FLOW_DIR ?= $(FLOW_WORK_DIR)
VIEWS_DEF ?= $(VIEWS_FLOW_DIR)/final.def
VIEWS_GDS ?= $(VIEWS_FLOW_DIR)/final.gds
VIEWS_CHAINS ?= $(VIEWS_FLOW_DIR)/results/asap7/bream_ftc/base/bream_ftc.scan_chains
VIEWS_CORNERS := ss tt ff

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

VIEWS_FILES := $(addprefix $(VIEWS_DIR)/,bream_ftc.gds bream_ftc.lef bream_ftc.v bream_ftc.scan_chains \
    $(foreach corner,$(VIEWS_CORNERS),bream_ftc_$(corner).lib bream_ftc_$(corner).spef) \
    func.sdc shift.sdc capture.sdc README)

.PHONY: views
views: $(VIEWS_FILES)
	@cat $(VIEWS_DIR)/README
	@ls -l $(VIEWS_FILES)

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
$(VIEWS_DIR)/%.sdc: $(PROJECT_ROOT)/constraints/%.sdc $(wildcard $(PROJECT_ROOT)/constraints/*.tcl) \
        $(PROJECT_ROOT)/views/expand_sdc.tcl | $(VIEWS_DIR)
	tclsh $(PROJECT_ROOT)/views/expand_sdc.tcl $< $@

# The driving cell would be counted into every arc of the timing model, so it is left out there.
$(VIEWS_LOG_DIR)/func_model.sdc: $(VIEWS_DIR)/func.sdc | $(VIEWS_LOG_DIR)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

# TIMING MODELS
# Each corner has a session of its own with only that corner's Liberty loaded, because with several
# corners loaded every model took the slow clock-to-output delays.
define views_timing_model
$(VIEWS_DIR)/bream_ftc_$(1).lib: $(VIEWS_DEF) $(VIEWS_DIR)/bream_ftc_$(1).spef $(VIEWS_LOG_DIR)/func_model.sdc \
        $(call views_corner_libs,$(2)) $(PROJECT_ROOT)/views/timing_model.tcl
	$$(call views_session,$$(FLOW_MAKE) run,VIEW_LIBS="$(call views_corner_libs,$(2))" \
	    VIEW_SPEF=$$(VIEWS_DIR)/bream_ftc_$(1).spef VIEW_SDC=$$(VIEWS_LOG_DIR)/func_model.sdc \
	    VIEW_LIBRARY=bream_ftc_$(1) VIEW_LIBERTY=$$@,timing_model,timing_model_$(1))
	test -s $$@
endef

$(eval $(call views_timing_model,ss,SS))
$(eval $(call views_timing_model,tt,TT))
$(eval $(call views_timing_model,ff,FF))

# NOTES FOR THE TOP
define VIEWS_README
Bream-FTC hand-off views

The register file macros (fakeregfile_64x64 and fakeregfile_128x64) have no layout in the PDK, so
their cells in bream_ftc.gds are empty. Their layout must be merged at the top.

The Liberty models are written from the functional constraints (func.sdc, without the driving
cell) with propagated clocks and the extracted parasitics. They contain the block's 5% on-chip
variation derate, and 10% on the register files, whose timing is a typical view at every corner
and is an estimate. The test modes are timed on the netlist with shift.sdc and capture.sdc.

The extraction rules of the PDK have one corner, so the three SPEF files contain the same values.

The constraints take the planned clock latency unless ::clock_tree_built is set to 1 before they
are read. Set it when timing the routed block.
endef

$(VIEWS_DIR)/README: $(PROJECT_ROOT)/views/views.mk | $(VIEWS_DIR)
	$(file >$@,$(VIEWS_README))
