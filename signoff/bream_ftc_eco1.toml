include = "signoff/bream_ftc.limits.toml"
design = "build/eco1/src/design.json"

# clk_cfg is clk_core divided by two in the same PLL, with rising edges aligned.
related_clocks = [["clk_cfg", "clk_core"]]

[vars]
flow = "build/eco1/flow"

[files]
synth = "build/eco1/synth/bream_ftc.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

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
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis, and by the ECO for its own flops"

[power]
workload = "test=workload"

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

# FROZEN OUTLINE
[[goal]]
figure = "die_width_um"
min = 334.79
max = 334.81

[[goal]]
figure = "die_height_um"
min = 66.95
max = 66.97

[[goal]]
figure = "core_area_um2"
min = 20701.0
max = 20701.6

# FROZEN RELEASE 1.0 LAYOUT
# The ECO adds cells in free sites and moves or removes no cell of the release. The fill cells
# under the new cells are taken out and new fill closes the gaps beside them. The check leaves
# fill out of its comparison.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# ECO TARGETS
# From the plan: 250 cells of the change (19 flops among them) and up to 70 repair buffers, 618
# nets whose pins change, and up to 140 more that the router rips up beside them.
[[goal]]
figure = "cells_added"
max = 320

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 760

# FAULTS
# The change's own faults are planted in the patched copy, and the patched bench must catch them.
[[fault]]
name = "mask_ignored"
patch = "tests/cases/faults/eco1_mask_ignored.patch"
fails = "bench"

[[fault]]
name = "mask_clears_valid"
patch = "tests/cases/faults/eco1_mask_clears_valid.patch"
fails = "bench"

[[fault]]
name = "mask_at_output"
patch = "tests/cases/faults/eco1_mask_at_output.patch"
fails = "bench"

[[fault]]
name = "mask_one_cycle_late"
patch = "tests/cases/faults/eco1_mask_one_cycle_late.patch"
fails = "bench"

[[fault]]
name = "mask_high_bits_low_strobe"
patch = "tests/cases/faults/eco1_mask_high_bits_low_strobe.patch"
fails = "bench"

[[fault]]
name = "waiting_without_output"
patch = "tests/cases/faults/eco1_waiting_without_output.patch"
fails = "bench"

# The layout fault damages the ECO's own results, and the scan shift check reads them there with
# the rewritten chain definition.
[[fault]]
name = "flop_off_chain"
build = "python3 tests/cases/faults/flop_off_chain.py $flow/results/asap7/bream_ftc/eco1/6_final.v $flow/results/asap7/bream_ftc/eco1/bream_ftc.scan_chains"
command = "make scan-shift THREADS=1 CHECK_DEF=$flow/results/asap7/bream_ftc/eco1/6_final.def CHECKS_DIR=build/eco1/checks"
says = "1 of 16 chains failed to shift"
needs = ["$flow/results/asap7/bream_ftc/eco1/6_final.def", "$flow/results/asap7/bream_ftc/eco1/6_final.v"]
