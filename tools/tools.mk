TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOOLS_DIR)/..)

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

HOLES ?= 2
THREADS ?= 4
BUILD_DIR ?= $(PROJECT_ROOT)/build

# A copy of the sources (the speed grade's) can be built by giving its folders, its synthesis
# script, a flow variant and a flow configuration of its own.
RTL_DIR ?= $(PROJECT_ROOT)/rtl
CONSTRAINTS_DIR ?= $(PROJECT_ROOT)/constraints
SYNTH_TCL ?= $(TOOLS_DIR)/synth.tcl
FLOW_VARIANT ?= base
FLOW_CONFIG ?= $(PROJECT_ROOT)/flow/config.mk
RTL_FILES := $(wildcard $(RTL_DIR)/*.sv)
SYNTH_CONSTRAINTS := $(CONSTRAINTS_DIR)/func.sdc $(wildcard $(CONSTRAINTS_DIR)/*.tcl)
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_SLOW_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*)))
MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

# SYNTHESIS
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/bream_ftc.v

.PHONY: synth synth-units
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_CONSTRAINTS) $(SYNTH_TCL)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	TMPDIR=/tmp $(GATESYN) $(SYNTH_TCL) $(SYNTH_DIR) $(HOLES) $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/synth.log

# Cell count by unit, from a run that keeps the unit modules apart.
synth-units:
	rm -rf $(SYNTH_DIR)/units
	mkdir -p $(SYNTH_DIR)/units
	TMPDIR=/tmp $(GATESYN) $(SYNTH_TCL) $(SYNTH_DIR)/units $(HOLES) $(THREADS) units > $(SYNTH_DIR)/units/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/units/synth.log; exit 1; }
	cat $(SYNTH_DIR)/units/units.rpt

# EQUIVALENCE
# The checker refuses paths through symbolic links and inputs in its own folder, so it runs in the
# resolved build folder with its inputs one level below.
EQCHECK_DIR = $(realpath $(BUILD_DIR))/eqcheck
EQCHECK_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_JOB ?= $(TOOLS_DIR)/eqcheck.yaml

.PHONY: eqcheck
eqcheck: $(EQCHECK_NETLIST)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	cp $(EQCHECK_NETLIST) $(EQCHECK_DIR)/in/bream_ftc.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	$(GATESYN) ref --top bream_ftc -G HOLES=$(HOLES) $(addprefix --lib ,$(ASAP7_SLOW_LIBS) $(MACRO_LIBS)) \
	    -o $(EQCHECK_DIR)/in/reference.v --findings $(EQCHECK_DIR)/in/findings.txt \
	    $(RTL_DIR)/ftc_pkg.sv $(filter-out %/ftc_pkg.sv,$(RTL_FILES)) > $(EQCHECK_DIR)/reference.log 2>&1
	sed -e 's|@LIBERTY_FILES@|[$(subst $() ,$(comma) ,$(patsubst %,'%',$(ASAP7_SLOW_LIBS) $(MACRO_LIBS)))]|' \
	    -e 's|@THREADS@|$(THREADS)|' $(EQCHECK_JOB) > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status

comma := ,

# PLACE AND ROUTE
# The flow takes the synthesized netlist as it stands. Its own synthesis steps are marked as done
# with -o, or every call would start again from them, so each call starts from a clean work folder.
FLOW_WORK_DIR := $(BUILD_DIR)/flow
FLOW_RESULTS_DIR := $(FLOW_WORK_DIR)/results/asap7/bream_ftc/$(FLOW_VARIANT)
FLOW_MAKE = $(MAKE) -C $(PROJECT_ROOT) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_CONFIG) \
    FLOW_VARIANT=$(FLOW_VARIANT) \
    WORK_HOME=$(FLOW_WORK_DIR) \
    OPENROAD_EXE=$(LAYPNR) \
    SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
    SDC_FILE=$(CONSTRAINTS_DIR)/flow.sdc \
    NUM_CORES=$(THREADS) \
    -o $(FLOW_RESULTS_DIR)/1_2_yosys.v -o $(FLOW_RESULTS_DIR)/1_2_yosys.sdc

.PHONY: place
place: $(SYNTH_NETLIST)
	rm -rf $(FLOW_WORK_DIR)
	mkdir -p $(FLOW_RESULTS_DIR)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS_DIR)/1_2_yosys.v
	echo 'source $(CONSTRAINTS_DIR)/flow.sdc' > $(FLOW_RESULTS_DIR)/1_2_yosys.sdc
	$(FLOW_MAKE) place

# The placed netlist holds scan flops and chains, which are compared with test_mode and scan_en low.
PLACED_NETLIST := $(FLOW_RESULTS_DIR)/3_place.v

.PHONY: eqcheck-place
eqcheck-place:
	PLACED_DB=$(FLOW_RESULTS_DIR)/3_place.odb PLACED_NETLIST=$(PLACED_NETLIST) \
	    $(LAYPNR) -exit -no_init $(TOOLS_DIR)/placed_netlist.tcl > $(FLOW_WORK_DIR)/placed_netlist.log 2>&1
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eqcheck EQCHECK_NETLIST=$(PLACED_NETLIST) EQCHECK_JOB=$(TOOLS_DIR)/eqcheck_scan.yaml

# SIMULATION
# Other makefiles run a testbench as $(SIM_RUN) -f LIST --top TOP --seed N, and a gate netlist with
# $(SIM_NETLIST_ARGS) added.
SIM_RUN = $(POPPY) sim
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)
# The same, without the module's own assertions, which presume that a reset has already acted.
SIM_RANDOM_START_UNCHECKED = $(call SIM_RANDOM_START,$(1),$(2)) --two-state-no-assert
SIM_NETLIST_ARGS = -nospecify
SIM_VERILATE = $(POPPY) verilate

# Gate-level runs with delays (SDF triple, scope, file)
SIM_DEFINE = -D $(1)
SIM_SDF = -sdf $(1):$(2)=$(3)
SIM_TIMING_REPORT = -tchk_report $(1)
SIM_SDF_APPLIED = grep -q 'cells \([0-9]*\)/\1 matched (0 not found, 0 CELLTYPE mismatch); IOPATH \([0-9]*\) (\2 applied); INTERCONNECT/PORT \([0-9]*\) (\3 applied, 0 unresolved); TIMINGCHECK \([0-9]*\) (\4 applied);.*parse errors 0' $(1) \
    && ! grep -q 'entries were not applied' $(1)
SIM_VIOLATIONS = awk -F '\t' 'NR == 1 && $$2 != "instance" { bad = 1; exit } NR > 1 { print $$2 } END { exit bad || NR == 0 }' $(1)

# Tool-neutral names for the top Makefile
EQUIV_DIR = $(EQCHECK_DIR)
.PHONY: equiv equiv-place
equiv: eqcheck
equiv-place: eqcheck-place

# Activity dump of a run (file) and the threads of a run (count)
SIM_DUMP = -vcd $(1)
SIM_THREADS = --threads $(1)
