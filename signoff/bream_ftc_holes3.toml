include = "signoff/bream_ftc_holes3.limits.toml"
design = "build/holes3/src/design.json"

# clk_cfg is clk_core divided by two in the same PLL, with rising edges aligned.
related_clocks = [["clk_cfg", "clk_core"]]

[vars]
flow = "build/holes3/flow"

[files]
synth = "build/holes3/synth/bream_ftc.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["build/holes3/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/holes3/src/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/holes3/src/constraints/capture.sdc"]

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

# FAULTS
# Release 1.1's faults of the event mask, with their paths moved into the derivative's copy.
[[fault]]
name = "mask_ignored"
patch = "build/holes3/faults/eco1_mask_ignored.patch"
fails = "bench"

[[fault]]
name = "mask_clears_valid"
patch = "build/holes3/faults/eco1_mask_clears_valid.patch"
fails = "bench"

[[fault]]
name = "mask_at_output"
patch = "build/holes3/faults/eco1_mask_at_output.patch"
fails = "bench"

[[fault]]
name = "mask_one_cycle_late"
patch = "build/holes3/faults/eco1_mask_one_cycle_late.patch"
fails = "bench"

[[fault]]
name = "mask_high_bits_low_strobe"
patch = "build/holes3/faults/eco1_mask_high_bits_low_strobe.patch"
fails = "bench"

[[fault]]
name = "waiting_without_output"
patch = "build/holes3/faults/eco1_waiting_without_output.patch"
fails = "bench"

# THIRD HOLE SLOT
# Faults of the derivative's slot 2, each caught by test=directed. The last is planted in the
# reference model as well, so the model agrees with the design and only the bench's own slot
# states and event counts can catch it.
[[fault]]
name = "slot2_never_taken"
patch = "tests/cases/faults/holes3_slot2_never_taken.patch"
fails = "bench:run/test=directed"

[[fault]]
name = "full_at_two_holes"
patch = "tests/cases/faults/holes3_full_at_two_holes.patch"
fails = "bench:run/test=directed"

[[fault]]
name = "retransmit_misses_slot2"
patch = "tests/cases/faults/holes3_retransmit_misses_slot2.patch"
fails = "bench:run/test=directed"

[[fault]]
name = "sack_misses_slot2"
patch = "tests/cases/faults/holes3_sack_misses_slot2.patch"
fails = "bench:run/test=directed"

[[fault]]
name = "slot2_never_taken_in_model"
patch = "tests/cases/faults/holes3_slot2_never_taken_in_model.patch"
fails = "bench:run/test=directed"

# BACK-PRESSURE AND CORE RESET
# Faults that only the hole-table cases under evt_ready back-pressure and across a core reset
# reach: a FIFO that is full to its last entry, and slot 2's state left by the record clear.
[[fault]]
name = "full_fifo_stops"
patch = "tests/cases/faults/holes3_full_fifo_stops.patch"
fails = "bench:run/test=directed"

[[fault]]
name = "clear_short_of_slot2"
patch = "tests/cases/faults/holes3_clear_short_of_slot2.patch"
fails = "bench:run/test=directed"
