export DESIGN_NAME     = bream_ftc
export DESIGN_NICKNAME = bream_ftc
export PLATFORM        = asap7

BREAM_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BREAM_ROOT     := $(abspath $(BREAM_FLOW_DIR)/..)

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES ?= $(BREAM_ROOT)/build/synth/bream_ftc.v
export SDC_FILE            ?= $(BREAM_ROOT)/constraints/flow.sdc
export ASAP7_USE_VT        ?= LVT RVT SLVT
export CORNER               = WC

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# The register files have one typical view, so both corners read it.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# Outline 5:1 from 52% utilization of cells, taps and macros at the first placement.
# Both sides are multiples of 2.16 um, the common grid of rows (0.27) and M4 tracks (0.048).
export DIE_AREA       = 0 0 334.8 66.96
export CORE_AREA      = 2.16 2.16 332.64 64.8
export FOOTPRINT_TCL  = $(BREAM_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(BREAM_FLOW_DIR)/scan_swap.tcl
export TAPCELL_TCL    = $(BREAM_FLOW_DIR)/tapcell.tcl
export PDN_TCL        = $(BREAM_FLOW_DIR)/pdn.tcl

# Keep-out around each register file, on the pin side and elsewhere
export MACRO_KEEPOUT_PIN_SIDE = 1.0
export MACRO_KEEPOUT_OTHER    = 2.0
# A channel holds the registers and gates of both directions of one 64-bit entry slice with their
# hold cells, up to about 260 um2, which needs some 14 um at the placement density. The width is
# 10 um plus nine steps of 0.432 um, the track phase of the macros, so that the facing macro's pins
# keep their M5 tracks (at 14.0 um the router leaves M4 corner spacing faults at the supply bars).
export MACRO_PIN_CHANNEL      = 13.888

# PLACEMENT
# The scoreboard and the merge fill the channels and the strip below the row at 0.7, which keeps
# them from spilling beside the row. The placer makes room for wires until its estimate falls to
# 0.9, because the tree, hold and repair cells come after it.
export PLACE_DENSITY       = 0.70
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BREAM_FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS         = 16

# ROUTING LAYERS
# M8 and M9 carry only the power grid.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(BREAM_FLOW_DIR)/layer_rc.tcl

# CLOCK TREE
# SLVT trees keep the insertion delay, clock controller and mux included, under the target.
export PRE_CTS_TCL            = $(BREAM_FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(BREAM_FLOW_DIR)/post_cts.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
# The flow unsets SDC_FILE before the hook after the tree, which reads the constraints again.
export BREAM_SDC_FILE         = $(SDC_FILE)

# TIMING REPAIR
# The setup margin also reaches the light setup repair of the floorplan stage.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 15

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(BREAM_FLOW_DIR)/global_route.tcl

# FINAL REPORT BY CLOCK
export POST_FINAL_REPORT_TCL = $(BREAM_FLOW_DIR)/final_report.tcl
