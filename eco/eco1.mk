# RELEASE 1.1: EVENT MASK AS A FUNCTIONAL ECO
# The release 1.0 sources stay as they are. The change is a set of patches in eco/, applied to a
# copy of the sources in ECO1_SRC, and a layout script that edits release 1.0's final database.
ECO1_DIR := $(BUILD_DIR)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard $(PROJECT_ROOT)/eco/*.patch))
ECO1_CONFIG := signoff/bream_ftc_eco1.toml
# The sign-off configuration names the copy by its path from the project's root.
ECO1_SRC_RELATIVE := build/eco1/src

.PHONY: eco1-src eco1-bench

# PATCHED COPY
# The copy holds everything that the synthesis script and the testbench read, and a design
# description whose paths lead into it.
eco1-src:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tools
	cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/tb $(PROJECT_ROOT)/models $(PROJECT_ROOT)/constraints $(ECO1_SRC)/
	cp $(PROJECT_ROOT)/tools/synth.tcl $(ECO1_SRC)/tools/
	for patch in $(ECO1_PATCHES); do \
	    patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --forward --quiet < $$patch || exit 1; \
	done
	sed -e 's#"\(rtl\|tb\|models\)/#"$(ECO1_SRC_RELATIVE)/\1/#g' $(PROJECT_ROOT)/design.json > $(ECO1_SRC)/design.json

# TESTBENCH ON THE PATCHED COPY
eco1-bench: eco1-src
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(ECO1_DIR)/signoff/bench
