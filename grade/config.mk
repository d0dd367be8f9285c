# LAYOUT FLOW OF THE SPEED GRADE AT 1.0 GHZ
# The release's settings, same outline, pins and floorplan, with the changes that the grade's
# periods ask for below.
BREAM_GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(BREAM_GRADE_DIR)/../flow/config.mk

# EVENT OUTPUT REGISTERS
# The top takes 450 ps of the 1.0 ns period on evt_data and evt_valid. After the clock tree their
# registers get leaf buffers of their own, one level above their shared leaves, and evt_valid's
# register drives its port path alone (flow/event_ports.tcl).
export EVENT_CLOCK_LEAVES = 1

# POWER GRID
# Denser M9 straps and register file straps for the grade's current (grade/pdn.tcl).
export PDN_TCL := $(BREAM_GRADE_DIR)/pdn.tcl
