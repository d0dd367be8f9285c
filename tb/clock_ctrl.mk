CLOCK_CTRL_BUILD ?= $(or $(BUILD_DIR),build)/clockctrl
CLOCK_CTRL_SEED ?= 1
CLOCK_CTRL_TIMEOUT ?= timeout 300
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
VERILATOR ?= verilator

# clk_core period in ps, with clk_cfg at half its rate, and the folder of the RTL under test
CLOCK_CTRL_CORE_PERIOD_PS ?= 1176
CLOCK_CTRL_RTL ?= rtl

# The bench comes first so that its timescale also covers the RTL files.
CLOCK_CTRL_FILES := tb/ftc_clock_ctrl_tb.sv \
    $(addprefix $(CLOCK_CTRL_RTL)/,ftc_sync2.sv ftc_clock_gate.sv ftc_clock_mux.sv ftc_clock_ctrl.sv ftc_reset_sync.sv ftc_clocking.sv) \
    $(CELL_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v \
    $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: clock-ctrl-bench clock-ctrl-verilator clock-ctrl-sim
clock-ctrl-bench: clock-ctrl-verilator clock-ctrl-sim

$(CLOCK_CTRL_BUILD)/files.f: $(CLOCK_CTRL_FILES)
	mkdir -p $(@D)
	printf '%s\n' $(abspath $(CLOCK_CTRL_FILES)) > $@

# Two-state, with every flop starting at a random value
clock-ctrl-verilator: $(CLOCK_CTRL_BUILD)/files.f
	rm -rf $(CLOCK_CTRL_BUILD)/verilator
	$(VERILATOR) --binary --timing -j $(or $(THREADS),4) -Wno-fatal --x-assign unique --x-initial unique \
	    --top-module ftc_clock_ctrl_tb -Mdir $(CLOCK_CTRL_BUILD)/verilator -f $< \
	    > $(CLOCK_CTRL_BUILD)/verilate.log 2>&1 || { grep -A3 '%Error' $(CLOCK_CTRL_BUILD)/verilate.log | head -20; exit 1; }
	$(CLOCK_CTRL_TIMEOUT) $(CLOCK_CTRL_BUILD)/verilator/Vftc_clock_ctrl_tb +verilator+rand+reset+2 \
	    +verilator+seed+$(CLOCK_CTRL_SEED) +core_period_ps=$(CLOCK_CTRL_CORE_PERIOD_PS) > $(CLOCK_CTRL_BUILD)/verilator.log 2>&1; \
	status=$$?; grep -E '^(ERROR|BENCH)|Fatal' $(CLOCK_CTRL_BUILD)/verilator.log | tail -5; \
	[ $$status -eq 0 ] && grep -q '^BENCH PASS' $(CLOCK_CTRL_BUILD)/verilator.log

# Four-state, from unknown flops
clock-ctrl-sim: $(CLOCK_CTRL_BUILD)/files.f
	@test -n "$(SIM_RUN)" || { echo "FAIL: SIM_RUN is not set"; exit 1; }
	$(CLOCK_CTRL_TIMEOUT) $(SIM_RUN) -f $< --top ftc_clock_ctrl_tb --seed $(CLOCK_CTRL_SEED) \
	    +core_period_ps=$(CLOCK_CTRL_CORE_PERIOD_PS) > $(CLOCK_CTRL_BUILD)/sim.log 2>&1; \
	status=$$?; grep -E '^(ERROR|BENCH)|FATAL' $(CLOCK_CTRL_BUILD)/sim.log | tail -5; \
	[ $$status -eq 0 ] && grep -q '^BENCH PASS' $(CLOCK_CTRL_BUILD)/sim.log
