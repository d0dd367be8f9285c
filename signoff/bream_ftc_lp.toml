include = "signoff/bream_ftc_lp.limits.toml"
design = "build/lp/src/design.json"

# clk_cfg is clk_core divided by two in the same PLL, with rising edges aligned.
related_clocks = [["clk_cfg", "clk_core"]]

[vars]
flow = "build/lp/flow"

[files]
synth = "build/lp/synth/bream_ftc.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["build/lp/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/lp/src/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/lp/src/constraints/capture.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]",
         "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]",
         "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
         "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "byte offsets within a 32-bit register, and data bits and strobes above the widest register field"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "tap_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "reset ports, each passed into its own domain by a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "tap_rst_n", "cfg_rst_n"]
modes = ["capture"]
reason = "in test mode the reset synchronizers are bypassed, and the tester holds each reset static around the capture pulses"

[[crossing]]
scheme = "other"
from = ["axi_*"]
modes = ["capture"]
reason = "the register interface is not timed in capture, and the tester holds its inputs static around the capture pulses"

[[crossing]]
scheme = "other"
from = ["u_regs.*", "u_stats.*"]
modes = ["capture"]
reason = "in capture the register domain runs on scan_clk, which is held low while the fast domains take their two pulses, so what passes between them is static during the capture"

[[crossing]]
scheme = "other"
from = ["u_formatter.empty_copy", "u_formatter.evt_valid"]
modes = ["capture"]
reason = "STATUS.EVENTS_WAITING is read into the read data register, which runs on scan_clk in capture, and scan_clk is held low while the fast domains take their two pulses, so the flag is static when it is captured"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_*.write_gray", "u_ingress_*.read_gray", "u_ingress_*.request", "u_ingress_*.finished", "u_ingress_*.ack_core", "u_ingress_*.clear_core"]
reason = "FIFO pointers in Gray code and the pointer-clear handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_*.type_mem"]
reason = "FIFO type words, read only from entries that the synchronized write pointer shows written"

# FROZEN OUTLINE AND PINS
# The clock-gated release fills the same channel of the top as release 1.1: its ports, pin shapes,
# pin edges and order and its die and core are those of release 1.1's final layout, which make
# signoff builds first.
[frozen]
start = "build/eco1/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "die_height_um"
min = 66.95
max = 66.97

[[goal]]
figure = "core_area_um2"
min = 20701.0
max = 20701.6

# FAULTS
# Release 1.1's faults of the event mask, with their paths moved into the copy. The copy splits
# the event storage into even and odd halves, so mask_at_output has a version of its own.
[[fault]]
name = "mask_ignored"
patch = "build/lp/faults/eco1_mask_ignored.patch"
fails = "bench"

[[fault]]
name = "mask_clears_valid"
patch = "build/lp/faults/eco1_mask_clears_valid.patch"
fails = "bench"

[[fault]]
name = "mask_at_output"
patch = "tests/cases/faults/lp_mask_at_output.patch"
fails = "bench"

[[fault]]
name = "mask_one_cycle_late"
patch = "build/lp/faults/eco1_mask_one_cycle_late.patch"
fails = "bench"

[[fault]]
name = "mask_high_bits_low_strobe"
patch = "build/lp/faults/eco1_mask_high_bits_low_strobe.patch"
fails = "bench"

[[fault]]
name = "waiting_without_output"
patch = "build/lp/faults/eco1_waiting_without_output.patch"
fails = "bench"

# Faults of the clock controller, the pointer crossings and the core reset's drop, caught by the
# project's checks and the bench at the release's period
[[fault]]
name = "three_capture_pulses"
patch = "build/lp/faults/three_capture_pulses.patch"
command = "make lp-clock-ctrl-bench THREADS=1"
says = "controller: 3 pulses"

[[fault]]
name = "binary_pointers"
patch = "build/lp/faults/binary_pointers.patch"
command = "make lp-sync-jitter-bench THREADS=1"
says = "FAIL sync jitter bench"

[[fault]]
name = "core_reset_empties_fifo"
patch = "build/lp/faults/core_reset_empties_fifo.patch"
fails = "bench:run/test=reset_core"

# The event output register kept through the core reset, caught by the four-state check
[[fault]]
name = "evt_valid_held_in_reset"
patch = "build/lp/faults/evt_valid_held_in_reset.patch"
command = "make lp-xcheck THREADS=1"
says = "evt_valid unknown after the minimum-length resets"

# The layout fault damages the release's own results, and the scan shift check reads them there.
[[fault]]
name = "flop_off_chain"
build = "python3 tests/cases/faults/flop_off_chain.py $flow/results/asap7/bream_ftc/lp/6_final.v $flow/results/asap7/bream_ftc/lp/bream_ftc.scan_chains"
command = "make scan-shift THREADS=1 CORE_CLK_PERIOD=1176 CHECK_DEF=$flow/results/asap7/bream_ftc/lp/6_final.def CHECKS_DIR=build/lp/checks"
says = "1 of 16 chains failed to shift"
needs = ["$flow/results/asap7/bream_ftc/lp/6_final.def", "$flow/results/asap7/bream_ftc/lp/6_final.v"]

# ACTIVITY BENCH
# A functional gate whose test enable is tied low, seen by the activity bench's scan shift case
[[fault]]
name = "lp_test_enable_low"
patch = "build/lp/faults/lp_test_enable_low.patch"
command = "make lp-activity-bench THREADS=1"
says = "u_stats.u_cg_snapshot: 40 of 40 scan shift pulses missing"

# The scoreboard read gated on a waiting head, which the locked bench misses: the activity
# bench's flow read with both taps idle returns the last read's record
[[fault]]
name = "read_gate_on_waiting_heads_activity"
patch = "build/lp/faults/lp_read_gate_on_waiting_heads.patch"
command = "make lp-activity-bench THREADS=1"
says = "flow read with both taps idle: flow read of 43 returned"

# CLOCK GATING
# Hole SRAM writes dropped, a FIFO write gate that loses the high half of some beats and a merge
# gate that misses the load of a flow read, each caught by the bench
[[fault]]
name = "rtt_start_not_written"
patch = "build/lp/faults/lp_rtt_start_not_written.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "loss_gap_not_written"
patch = "build/lp/faults/lp_loss_gap_not_written.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "trim_not_written"
patch = "build/lp/faults/lp_trim_not_written.patch"
fails = "bench:run/test=random,seed=1"

[[fault]]
name = "fifo_write_gate_skips_entry"
patch = "build/lp/faults/lp_fifo_write_gate_skips_entry.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "merge_gate_without_flow_read"
patch = "build/lp/faults/lp_merge_gate_without_flow_read.patch"
fails = "bench:run/test=axi"
