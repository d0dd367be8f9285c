# RELEASE 1.1 SYNTHESIS
# The patched copy is synthesized by its own copy of the synthesis script, so that the script's
# sources are the copy's. The netlist is what the ECO's equivalence check compares with.
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/bream_ftc.v

.PHONY: eco1-synth
eco1-synth:
	test -f $(ECO1_SRC)/tools/synth.tcl || $(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco1-src
	rm -rf $(ECO1_SYNTH_DIR)
	mkdir -p $(ECO1_SYNTH_DIR)
	TMPDIR=/tmp $(GATESYN) $(ECO1_SRC)/tools/synth.tcl $(ECO1_SYNTH_DIR) $(HOLES) $(THREADS) > $(ECO1_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO1_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)' $(ECO1_SYNTH_DIR)/synth.log
