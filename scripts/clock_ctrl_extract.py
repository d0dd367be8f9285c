import argparse
import re
import sys
from collections import deque
from pathlib import Path

INPUTS = ["clk_core", "clk_tap", "clk_cfg", "scan_clk", "scan_en", "test_mode",
          "core_rst_n", "tap_rst_n", "cfg_rst_n"]

# RTL output or probe, and the netlist net that carries it
OUTPUTS = [
    ("clk_core_i", r"\u_clocking.u_core_clock_mux.clk_out"),
    ("clk_tap_i", r"\u_clocking.u_tap_clock_mux.clk_out"),
    ("clk_cfg_i", r"\u_clocking.u_cfg_clock_mux.clk_out"),
    ("core_rst", r"\u_clocking.u_core_reset_sync.rst"),
    ("tap_rst", r"\u_clocking.u_tap_reset_sync.rst"),
    ("cfg_rst", r"\u_clocking.u_cfg_reset_sync.rst"),
]
PROBES = [
    ("core_pulse_clk", r"\u_clocking.u_core_clock_mux.pulse_clk"),
    ("tap_pulse_clk", r"\u_clocking.u_tap_clock_mux.pulse_clk"),
]

CLOCKING_PREFIX = r"\u_clocking."
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[(),.;:\[\]{}=]")


def fail(message):
    print(f"FAIL clock controller netlist: {message}", file=sys.stderr)
    sys.exit(1)


def statements(path):
    """Statements of a structural Verilog file, as token lists, without comments."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"`[^\n]*", "", text)
    tokens = []
    for token in TOKEN.findall(text):
        tokens.append(token)
        if token == ";":
            yield tokens
            tokens = []


def cell_outputs(model_dir):
    """Output pins of every kit cell, keyed by the RVT cell name."""
    outputs = {}
    files = sorted(Path(model_dir).glob("asap7sc7p5t_*.v"))
    if not files:
        fail(f"no cell models in {model_dir}")
    for path in files:
        text = re.sub(r"//[^\n]*", "", path.read_text())
        for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            outputs[module] = set()
            for names in re.findall(r"\boutput\s+([^;]+);", body):
                outputs[module].update(name.strip() for name in names.split(","))
    return outputs


def rvt_name(cell):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


def read_netlist(path):
    """Ports and instances of the netlist's one module."""
    ports = set()
    instances = {}
    for tokens in statements(path):
        if tokens[0] in ("module", "wire", "endmodule"):
            continue
        if tokens[0] in ("input", "output", "inout"):
            names = [t for t in tokens[1:] if re.match(r"^[A-Za-z_\\]", t)]
            width = re.findall(r"\[(\d+):(\d+)\]", " ".join(tokens).replace(" ", ""))
            if width:
                high, low = int(width[0][0]), int(width[0][1])
                for name in names:
                    ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.update(names)
            continue
        if tokens[0] == "assign":
            fail(f"assign statement not handled: {' '.join(tokens)}")
        cell, name = tokens[0], tokens[1]
        pins = {}
        index = 2
        while index < len(tokens):
            if tokens[index] == "." and index + 2 < len(tokens) and tokens[index + 2] == "(":
                pin = tokens[index + 1]
                depth = 0
                value = []
                index += 2
                while True:
                    token = tokens[index]
                    depth += {"(": 1, ")": -1}.get(token, 0)
                    index += 1
                    if depth == 0:
                        break
                    if token != "(" or depth > 1:
                        value.append(token)
                if value:
                    pins[pin] = value[0] if len(value) == 1 else value
            else:
                index += 1
        instances[name] = (cell, pins)
    return ports, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("models", help="folder of the kit's cell models")
    parser.add_argument("output", help="gate-level module to write")
    parser.add_argument("instances", help="list of the cells taken, type and instance name a line")
    args = parser.parse_args()

    outputs_of = cell_outputs(args.models)
    ports, instances = read_netlist(args.netlist)
    if not instances:
        fail(f"no instances read from {args.netlist}")

    # DRIVERS
    # The register file macros have no cell model. A net that touches one is marked, and the cone
    # must not reach it.
    driver = {}
    macro_nets = set()
    for name, (cell, pins) in instances.items():
        model = rvt_name(cell)
        if model not in outputs_of:
            if not cell.startswith("fakeregfile_"):
                fail(f"{name}: no model of cell {cell}")
            for value in pins.values():
                macro_nets.update([value] if isinstance(value, str) else value)
            continue
        for pin, net in pins.items():
            if not isinstance(net, str):
                fail(f"{name}: bus on pin {pin} of a standard cell")
            if pin in outputs_of[model]:
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = name

    # FAN-IN CONE
    # The module is the fan-in of the clocking outputs back to the block's ports, and its cells
    # keep their netlist names so that the block's SDF annotates them. Flops outside the clocking
    # unit are not followed. Their nets are cut and held low, which
    # only reaches the scan inputs of the reset synchronizers.
    taken = set()
    cut = set()
    queue = deque(net for _, net in OUTPUTS + PROBES)
    for _, net in OUTPUTS + PROBES:
        if net not in driver:
            fail(f"net {net} not found or not driven")
    seen = set()
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            if net not in INPUTS:
                fail(f"port {net} reaches the clocking outputs")
            continue
        if net not in driver:
            fail(f"net {net} has {'a register file driver' if net in macro_nets else 'no driver'}")
        name = driver[net]
        cell, pins = instances[name]
        if SEQUENTIAL.match(cell) and not name.startswith(CLOCKING_PREFIX):
            cut.add(net)
            continue
        taken.add(name)
        model = rvt_name(cell)
        for pin, pin_net in pins.items():
            if pin not in outputs_of[model]:
                queue.append(pin_net)

    missing = sorted(n for n in instances if n.startswith(CLOCKING_PREFIX) and n not in taken)
    if missing:
        fail(f"clocking cells outside the cone: {', '.join(missing)}")
    if not any(instances[n][0].startswith("ICG") for n in taken):
        fail("no clock gate in the cone")

    # MODULE
    nets = set()
    for name in taken:
        nets.update(instances[name][1].values())
    nets -= set(INPUTS)
    lines = ["module ftc_clocking ("]
    lines += [f"  input  wire {port}," for port in INPUTS]
    lines += [f"  output wire {port}{',' if k < len(OUTPUTS) - 1 else ''}" for k, (port, _) in enumerate(OUTPUTS)]
    lines.append(");")
    lines.append("")
    lines += [f"  wire {net} ;" for net in sorted(nets)]
    lines.append("")
    lines.append("  // OUTPUTS AND PROBES")
    lines += [f"  assign {port} = {net} ;" for port, net in OUTPUTS]
    lines += [f"  wire {probe} = {net} ;" for probe, net in PROBES]
    if cut:
        lines.append("")
        lines.append("  // CUT NETS")
        lines += [f"  assign {net} = 1'b0;" for net in sorted(cut)]
    lines.append("")
    lines.append("  // CELLS")
    for name in sorted(taken):
        cell, pins = instances[name]
        connections = ", ".join(f".{pin}({net} )" for pin, net in sorted(pins.items()))
        lines.append(f"  {cell} {name} ({connections});")
    lines.append("")
    lines.append("endmodule")
    Path(args.output).write_text(
        f"// Written by scripts/clock_ctrl_extract.py from {args.netlist}\n" + "\n".join(lines) + "\n")
    Path(args.instances).write_text("".join(f"{instances[name][0]} {name}\n" for name in sorted(taken)))

    cells = {}
    for name in taken:
        kind = re.sub(r"x(p|\d).*", "", instances[name][0])
        cells[kind] = cells.get(kind, 0) + 1
    print(f"clocking netlist: {len(taken)} cells, {len(cut)} cut nets "
          f"({', '.join(sorted(cut)) or 'none'})")
    print("cells: " + ", ".join(f"{kind} {count}" for kind, count in sorted(cells.items())))


if __name__ == "__main__":
    main()
