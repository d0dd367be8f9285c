include = "signoff/bream_ftc.limits.toml"
design = "design.json"

# clk_cfg is clk_core divided by two in the same PLL, with rising edges aligned.
related_clocks = [["clk_cfg", "clk_core"]]

# The layout's folder can name another run's, for example -D flow=build/flow_route/rel.
[vars]
flow = "build/flow"

[files]
synth = "build/synth/bream_ftc.v"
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
scheme = "synchroniser"
from = ["u_ingress_*.write_gray", "u_ingress_*.read_gray", "u_ingress_*.request", "u_ingress_*.finished", "u_ingress_*.ack_core", "u_ingress_*.clear_core"]
reason = "FIFO pointers in Gray code and the pointer-clear handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_*.type_mem"]
reason = "FIFO type words, read only from entries that the synchronized write pointer shows written"

# FROZEN OUTLINE
# Fixed at RTL freeze from 52% starting utilization and the 5:1 outline.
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

# FAULTS
# Both FIFO pointers cross in binary. The plain two-flop model passes every bench run and the
# crossings check judges structure alone, so the synchronizer model that resolves late bits
# either way stands in.
[[fault]]
name = "binary_pointers"
patch = "tests/cases/faults/binary_pointers.patch"
command = "make -f tb/sync_jitter.mk sync-jitter-bench THREADS=1"
says = "FAIL sync jitter bench"

[[fault]]
name = "three_capture_pulses"
patch = "tests/cases/faults/three_capture_pulses.patch"
command = "make clock-ctrl-bench THREADS=1"
says = "controller: 3 pulses"

[[fault]]
name = "clear_ignores_record_clear"
patch = "tests/cases/faults/clear_ignores_record_clear.patch"
fails = "bench:run/test=reset_both"

[[fault]]
name = "write_pointer_clear_alone"
patch = "tests/cases/faults/write_pointer_clear_alone.patch"
fails = "bench:run/test=reset_tap"

# The layout faults damage the flow's own results of the layout folder, and the project checks
# read them there.
[[fault]]
name = "flop_off_chain"
build = "python3 tests/cases/faults/flop_off_chain.py $flow/results/asap7/bream_ftc/base/6_final.v $flow/results/asap7/bream_ftc/base/bream_ftc.scan_chains"
command = "make scan-shift THREADS=1 CHECK_DEF=$flow/results/asap7/bream_ftc/base/6_final.def"
says = "1 of 16 chains failed to shift"
needs = ["$flow/results/asap7/bream_ftc/base/6_final.def", "$flow/results/asap7/bream_ftc/base/6_final.v"]

[[fault]]
name = "late_scan_en"
build = "sh tests/cases/faults/late_scan_en.sh $flow/results/asap7/bream_ftc/base/6_final.spef"
command = "make scan-enable THREADS=1 CHECK_DEF=$flow/results/asap7/bream_ftc/base/6_final.def"
says = "SE pins rise latest"
needs = ["$flow/results/asap7/bream_ftc/base/6_final.def", "$flow/results/asap7/bream_ftc/base/6_final.spef"]
