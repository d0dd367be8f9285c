# Release 1.1's flow settings, outline, pins, macro places and power grid. The functional clock gates
# are handled by the release's tree hooks (flow/cts.tcl, flow/post_cts.tcl).
LP_FLOW_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LP_FLOW_CONFIG_DIR)/../flow/config.mk

# TIMING REPAIR
# The trees reach the gated groups through their gates, which puts one more level on every path of
# the trees (about 35 ps at SS), and the derates take their share of that. The repair aims at
# release 1.1's sign-off margin of 40 ps, with the flow's own timing about 7 ps below sign-off's.
export SETUP_SLACK_MARGIN = 45
