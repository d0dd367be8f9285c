# Release 1.1's flow settings, outline, pins, macro places and power grid. The functional clock gates
# are handled by the release's tree hooks (flow/cts.tcl, flow/post_cts.tcl).
LP_FLOW_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LP_FLOW_CONFIG_DIR)/../flow/config.mk

# TIMING REPAIR
# The trees reach the gated groups through their gates, which puts one more level on every path of
# the trees (about 35 ps at SS), and the derates take their share of that. The repair aims at
# release 1.1's sign-off margin of 40 ps, with the flow's own timing about 7 ps below sign-off's.
export SETUP_SLACK_MARGIN = 45

# CLOCK ENTRY
# The gates put one more level on every tree, and each tree stage at SS lets the falling edge fall
# 2 to 3 ps further behind the rising one. In capture the tap's pulse also passes the controller's
# gate and the test clock cell, so its latest falling leaf edge lagged the port by up to 370 ps by
# the timer (R33), above the 350 ps that the clock controller netlist bench allows every edge. The
# controllers' gates and the muxes' cells take the tree's threshold, and the tap tree may lead the
# core tree by 50 ps instead of 25 before a delay cell goes in at its root (in R38 it needed none
# either way). No limit binds the tap tree to the core tree; the crossings between them are
# bounded without clock latency.
export CLOCK_ENTRY_SLVT    = 1
export CLOCK_TAP_TREE_LEAD = 50

# EVT_VALID'S PORT PATH
# The repair can hang other loads on evt_valid's port path, which the event port check forbids, so
# after the tree the register's other loads move behind a buffer of their own, as on the grade.
export EVENT_VALID_ALONE = 1

# INPUT PORT BUFFERS
# The timing-driven placement can take the buffer of an input port away and hang logic on the
# port (tap_rst_n and evt_ready here), so after it each such port gets a buffer again.
export POST_GLOBAL_PLACE_TCL = $(LP_FLOW_CONFIG_DIR)/../flow/port_buffers.tcl
