import argparse
import gzip
import re
import sys
from collections import deque
from itertools import product
from pathlib import Path

INPUTS = ["clk_core", "clk_tap", "clk_cfg", "scan_clk", "scan_en", "test_mode",
          "core_rst_n", "tap_rst_n", "cfg_rst_n"]

# RTL output or probe, and the netlist net that carries it
CLOCK_OUTPUTS = [
    ("clk_core_i", r"\u_clocking.u_core_clock_mux.clk_out"),
    ("clk_tap_i", r"\u_clocking.u_tap_clock_mux.clk_out"),
    ("clk_cfg_i", r"\u_clocking.u_cfg_clock_mux.clk_out"),
]
PROBES = [
    ("core_pulse_clk", r"\u_clocking.u_core_clock_mux.pulse_clk"),
    ("tap_pulse_clk", r"\u_clocking.u_tap_clock_mux.pulse_clk"),
]

# Clock tree roots of the three domains, and the probe that carries their chosen leaf clock pins
TREES = [
    ("clk_core", r"\u_clocking.u_core_clock_mux.clk_out", "core_leaf_clk"),
    ("clk_tap", r"\u_clocking.u_tap_clock_mux.clk_out", "tap_leaf_clk"),
    ("clk_cfg", r"\u_clocking.u_cfg_clock_mux.clk_out", "cfg_leaf_clk"),
]
LEAF_ROLES = ["nearest", "farthest", "distorted"]

# Reset outputs and their ports. Synthesis can merge the output mux of a reset synchronizer into
# its loads or invert it, so the netlist need not keep a net of the RTL's name for the reset.
RESETS = [
    ("core_rst", "core_rst_n", r"\u_clocking.u_core_reset_sync.rst"),
    ("tap_rst", "tap_rst_n", r"\u_clocking.u_tap_reset_sync.rst"),
    ("cfg_rst", "cfg_rst_n", r"\u_clocking.u_cfg_reset_sync.rst"),
]
TEST_MODE = "test_mode"
RESET_SEARCH_DEPTH = 6
RESET_CONE_LIMIT = 64
RESET_HELD_LIMIT = 6

CLOCKING_PREFIX = r"\u_clocking."
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
RISING_EDGE_FLOP = re.compile(r"^(DFFH|SDFH)")
TREE_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO_CLOCK_PINS = ("rclk", "wclk")
INVERTING = re.compile(r"^(INV|CKINV)")
GATE = re.compile(r"\b(and|or|not|buf|nand|nor|xor|xnor)\s*\(([^()]*)\)\s*;")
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


def cell_models(model_dir):
    """Output pins and gate primitives of every kit cell, keyed by the RVT cell name."""
    outputs = {}
    gates = {}
    files = sorted(Path(model_dir).glob("asap7sc7p5t_*.v"))
    if not files:
        fail(f"no cell models in {model_dir}")
    for path in files:
        text = re.sub(r"//[^\n]*", "", path.read_text())
        for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            outputs[module] = set()
            for names in re.findall(r"\boutput\s+([^;]+);", body):
                outputs[module].update(name.strip() for name in names.split(","))
            gates[module] = [(gate, [term.strip() for term in terms.split(",")])
                             for gate, terms in GATE.findall(body.split("specify")[0])]
    return outputs, gates


def gate_value(gate, inputs):
    if gate in ("buf", "not"):
        value = inputs[0]
    elif gate in ("and", "nand"):
        value = all(inputs)
    elif gate in ("or", "nor"):
        value = any(inputs)
    else:
        value = sum(inputs) % 2 == 1
    return not value if gate in ("not", "nand", "nor", "xnor") else value


def cell_value(gates, inputs, pin):
    """Level of an output pin of a combinational cell, or None where the model does not give it."""
    values = dict(inputs)
    values.update({"1'b0": False, "1'b1": True})
    pending = list(gates)
    while pending and pin not in values:
        waiting = [(gate, terms) for gate, terms in pending if not all(t in values for t in terms[1:])]
        if len(waiting) == len(pending):
            return None
        for gate, terms in pending:
            if all(t in values for t in terms[1:]):
                values[terms[0]] = gate_value(gate, [values[t] for t in terms[1:]])
        pending = waiting
    return values.get(pin)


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


def plain(name):
    return re.sub(r"\\(.)", r"\1", name).lstrip("\\")


class Logic:
    """Levels and combinational fan-in of the netlist's nets."""

    def __init__(self, ports, instances, driver, loads, outputs_of, gates):
        self.ports = ports
        self.instances = instances
        self.driver = driver
        self.loads = loads
        self.outputs_of = outputs_of
        self.gates = gates

    def model(self, name):
        return rvt_name(self.instances[name][0])

    def sequential(self, name):
        return SEQUENTIAL.match(self.instances[name][0]) is not None

    def inputs(self, name):
        return {pin: net for pin, net in self.instances[name][1].items()
                if pin not in self.outputs_of[self.model(name)]}

    def outputs(self, name):
        return {pin: net for pin, net in self.instances[name][1].items()
                if pin in self.outputs_of[self.model(name)]}

    def fan_in(self, net):
        """Cells and source nets (ports and flop outputs) of a net's fan-in, or None if it is too
        large or meets a net without a driver."""
        cells = set()
        sources = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.ports:
                sources.add(current)
                continue
            name = self.driver.get(current)
            if name is None:
                return None
            if self.sequential(name):
                sources.add(current)
                continue
            cells.add(name)
            if len(cells) > RESET_CONE_LIMIT:
                return None
            stack.extend(self.inputs(name).values())
        return cells, sources

    def level(self, net, sources, memo):
        if net in sources:
            return sources[net]
        if net not in memo:
            name = self.driver[net]
            pin = next(pin for pin, value in self.outputs(name).items() if value == net)
            inputs = {input_pin: self.level(value, sources, memo) for input_pin, value in self.inputs(name).items()}
            memo[net] = cell_value(self.gates[self.model(name)], inputs, pin)
            if memo[net] is None:
                fail(f"{name}: no function of {self.instances[name][0]} pin {pin} in the cell models")
        return memo[net]

    def flop_levels(self, name, state):
        """Levels of a flop's output nets while it holds a value."""
        levels = {}
        for pin, net in self.outputs(name).items():
            if pin not in ("Q", "QN"):
                fail(f"{name}: output {pin} of {self.instances[name][0]} not handled")
            levels[net] = state if pin == "Q" else not state
        return levels

    def captured_by(self, nets):
        """Rising-edge flops whose data input the nets reach through buffers and inverters."""
        found = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                model = self.model(name)
                if RISING_EDGE_FLOP.match(model) and pin == "D":
                    found.add(name)
                elif TREE_CELL.match(model) and len(self.inputs(name)) == 1:
                    stack.extend(self.outputs(name).values())
        return sorted(found)

    def copy_parity(self, flop, low, high):
        """True where the flop's data input is the inverse of the given sources' value, False
        where it is the value itself, and None where it is neither."""
        data = self.instances[flop][1].get("D")
        cone = self.fan_in(data) if isinstance(data, str) else None
        if cone is None or cone[1] != set(low):
            return None
        at_low = self.level(data, low, {})
        at_high = self.level(data, high, {})
        return at_low if at_low != at_high else None


def reset_point(logic, output, port, named):
    """The synchronizer flops of a reset port and a net that carries its reset, found by function.

    The reset is test_mode ? ~port : ~released, where released is the port through the two flops.
    The net may carry its inverse. It may also take outputs of flops outside the clocking unit,
    which the module holds low, and must then compute the reset with them low.
    """
    first = logic.captured_by([port])
    if len(first) != 1:
        fail(f"{output}: {port} reaches the data input of {len(first)} flops through buffers and "
             f"inverters, where the synchronizer's first flop alone is expected")
    first_parity = logic.copy_parity(first[0], {port: False}, {port: True})
    if first_parity is None:
        fail(f"{output}: the data input of {plain(first[0])} is not a copy of {port}")
    second = logic.captured_by(logic.outputs(first[0]).values())
    if len(second) != 1:
        fail(f"{output}: the first synchronizer flop {plain(first[0])} reaches the data input of "
             f"{len(second)} flops, where the second flop alone is expected")
    second_parity = logic.copy_parity(second[0], logic.flop_levels(first[0], False),
                                      logic.flop_levels(first[0], True))
    if second_parity is None:
        fail(f"{output}: the data input of {plain(second[0])} is not a copy of {plain(first[0])}")

    synchronized = set(logic.outputs(second[0]).values())
    wanted = synchronized | {port, TEST_MODE}

    # Cells and held nets of a net that carries the reset, and whether it is inverted
    def carries_reset(net):
        cone = logic.fan_in(net)
        if cone is None:
            return None
        cells, sources = cone
        held = sorted(sources - wanted)
        if not wanted <= sources or len(held) > RESET_HELD_LIMIT or any(
                source in logic.ports or logic.driver[source].startswith(CLOCKING_PREFIX) for source in held):
            return None
        matches = []
        for test_mode, port_level, state in product((False, True), repeat=3):
            levels = {TEST_MODE: test_mode, port: port_level}
            levels.update(logic.flop_levels(second[0], state))
            levels.update({source: False for source in held})
            released = state ^ first_parity ^ second_parity
            reset = not port_level if test_mode else not released
            matches.append(logic.level(net, levels, {}) == reset)
        if all(matches) or not any(matches):
            return cells, held, not matches[0]
        return None

    # The net of the RTL's name is taken where it exists, and it must then carry the reset.
    if named in logic.driver:
        found = carries_reset(named)
        if found is None:
            fail(f"{output}: {plain(named)} does not compute the reset "
                 f"({TEST_MODE} ? ~{port} : ~{port} through {plain(second[0])})")
        cells, held, inverted = found
        return first[0], second[0], named, inverted, held, len(cells)

    candidates = []
    frontier = deque((net, 0) for net in sorted(synchronized))
    seen = set(synchronized)
    while frontier:
        net, depth = frontier.popleft()
        for name, _ in logic.loads.get(net, []):
            if logic.sequential(name):
                continue
            for candidate in sorted(logic.outputs(name).values()):
                if candidate in seen:
                    continue
                seen.add(candidate)
                cone = logic.fan_in(candidate)
                if cone is None or len(cone[1] - wanted) > RESET_HELD_LIMIT:
                    continue
                if depth + 1 < RESET_SEARCH_DEPTH:
                    frontier.append((candidate, depth + 1))
                found = carries_reset(candidate)
                if found is not None:
                    cells, held, inverted = found
                    candidates.append((len(held), len(cells), candidate, inverted, held))
    if not candidates:
        fail(f"{output}: no net named {plain(named)} and no net within {RESET_SEARCH_DEPTH} cells of the "
             f"synchronizer computes the reset ({TEST_MODE} ? ~{port} : ~{port} through {plain(second[0])}), "
             f"so neither mode's reset check can run")
    _, cell_count, net, inverted, held = min(candidates)
    return first[0], second[0], net, inverted, held, cell_count


def tree_leaves(root, instances, outputs_of, loads, through_gates=False):
    """Rising-edge flops clocked from the root through buffers and inverters, with their paths.
    Through gates, the walk also passes functional clock gates from CLK to GCLK and takes the
    register file clock pins as leaves."""
    leaves = []
    stack = [(root, [])]
    while stack:
        net, path = stack.pop()
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if through_gates and cell.startswith("fakeregfile_") and pin in MACRO_CLOCK_PINS:
                inversions = sum(1 for hop in path if INVERTING.match(rvt_name(instances[hop[0]][0])))
                if inversions % 2 == 0:
                    leaves.append((name, path, pin))
                continue
            model = rvt_name(cell)
            if model not in outputs_of:
                continue
            inputs = [p for p in pins if p not in outputs_of[model]]
            if TREE_CELL.match(model) and len(inputs) == 1:
                for out_pin in outputs_of[model]:
                    if out_pin in pins:
                        stack.append((pins[out_pin], path + [(name, pin, out_pin)]))
            elif through_gates and CLOCK_GATE.match(model) and pin == "CLK" and "GCLK" in pins:
                stack.append((pins["GCLK"], path + [(name, pin, "GCLK")]))
            elif RISING_EDGE_FLOP.match(model) and pin == "CLK":
                inversions = sum(1 for hop in path if INVERTING.match(rvt_name(instances[hop[0]][0])))
                if inversions % 2 == 0:
                    leaves.append((name, path, "CLK"))
    return leaves


def sdf_value(field, triple):
    values = [v for v in field.strip("()").split(":") if v]
    if not values:
        return None
    return float(values[-1] if triple == "max" else values[0])


def read_tree_delays(path, wanted, triple):
    """Output rise and fall delays of the wanted cells' single arcs, and of the wires into them."""
    arcs = {}
    wires = {}
    iopath = re.compile(r"^\s*\(IOPATH (\S+) (\S+) (\([^()]*\))\s*(\([^()]*\))?")
    wire = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) (\([^()]*\))\s*(\([^()]*\))?")
    current = None
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                if "(INSTANCE" in line:
                    current = plain(line.split("INSTANCE", 1)[1].strip().rstrip(")").strip())
                    continue
                match = wire.match(line)
                if match:
                    load = match.group(2)
                    if plain(load.rsplit("/", 1)[0]) in wanted:
                        fall = match.group(4) or match.group(3)
                        wires[(plain(match.group(1)), plain(load))] = (sdf_value(match.group(3), triple),
                                                                       sdf_value(fall, triple))
                    continue
                # A clock gate lists its arc once plainly and then under conditions, some with
                # one edge only, so the plain one is kept.
                match = iopath.match(line)
                if match and current in wanted:
                    fall = match.group(4) or match.group(3)
                    arcs.setdefault((current, match.group(1), match.group(2)), (sdf_value(match.group(3), triple),
                                                                               sdf_value(fall, triple)))
    except (OSError, EOFError) as error:
        fail(f"cannot read {path}: {error}")
    return arcs, wires


def leaf_arrivals(root_driver, leaf, path, instances, arcs, wires, leaf_pin="CLK"):
    """Arrival at the leaf clock pin of a root rise and of a root fall, in ps after the root."""
    arrivals = []
    for edge in (0, 1):
        time = 0.0
        source = root_driver
        hops = path + [(leaf, leaf_pin, None)]
        for name, in_pin, out_pin in hops:
            key = (source, f"{plain(name)}/{in_pin}")
            if key not in wires or wires[key][edge] is None:
                fail(f"no wire delay from {key[0]} to {key[1]} in the SDF")
            time += wires[key][edge]
            if out_pin is None:
                break
            if INVERTING.match(rvt_name(instances[name][0])):
                edge = 1 - edge
            arc = arcs.get((plain(name), in_pin, out_pin))
            if arc is None or arc[edge] is None:
                fail(f"no delay of {plain(name)} from {in_pin} to {out_pin} in the SDF")
            time += arc[edge]
            source = f"{plain(name)}/{out_pin}"
        arrivals.append(time)
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("models", help="folder of the kit's cell models")
    parser.add_argument("output", help="gate-level module to write")
    parser.add_argument("instances", help="list of the cells taken, type and instance name a line")
    parser.add_argument("--leaf-sdf", required=True, help="SDF of the whole block that ranks the tree leaves")
    parser.add_argument("--leaf-triple", choices=["min", "max"], default="max")
    parser.add_argument("--leaf-list", required=True, help="chosen leaves, a line each")
    parser.add_argument("--reset-list", required=True, help="nets taken for the resets, a line each")
    parser.add_argument("--through-gates", action="store_true",
                        help="follow the trees through functional clock gates to every sink, register file pins included")
    args = parser.parse_args()

    outputs_of, gates = cell_models(args.models)
    ports, instances = read_netlist(args.netlist)
    if not instances:
        fail(f"no instances read from {args.netlist}")

    # DRIVERS
    # The register file macros have no cell model. A net that touches one is marked, and the cone
    # must not reach it.
    driver = {}
    loads = {}
    macro_nets = set()
    macro_clock_loads = {}
    for name, (cell, pins) in instances.items():
        model = rvt_name(cell)
        if model not in outputs_of:
            if not cell.startswith("fakeregfile_"):
                fail(f"{name}: no model of cell {cell}")
            for value in pins.values():
                macro_nets.update([value] if isinstance(value, str) else value)
            for pin in MACRO_CLOCK_PINS:
                if isinstance(pins.get(pin), str):
                    macro_clock_loads.setdefault(pins[pin], []).append((name, pin))
            continue
        for pin, net in pins.items():
            if not isinstance(net, str):
                fail(f"{name}: bus on pin {pin} of a standard cell")
            if pin in outputs_of[model]:
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))

    # RESET NETS
    logic = Logic(ports, instances, driver, loads, outputs_of, gates)
    resets = [(output, port) + reset_point(logic, output, port, named) for output, port, named in RESETS]
    outputs = CLOCK_OUTPUTS + [(output, net) for output, _, _, _, net, *_ in resets]
    inverted = {output for output, _, _, _, _, flipped, *_ in resets if flipped}

    # FAN-IN CONE
    # The module is the fan-in of the clocking outputs back to the block's ports, and its cells
    # keep their netlist names so that the block's SDF annotates them. Flops outside the clocking
    # unit are not followed. Their nets are cut and held low, which
    # only reaches the scan inputs of the reset synchronizers.
    # A chain may begin at a reset synchronizer, whose scan input then comes from a scan_in port
    # through the port's buffers. Those nets are cut and held low in the same way.
    scan_input_nets = set()
    frontier = [net for net in ports if net.startswith("scan_in[")]
    while frontier:
        net = frontier.pop()
        if net in scan_input_nets:
            continue
        scan_input_nets.add(net)
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if re.match(r"^(BUF|HB|INV)", cell):
                frontier += [pin_net for out_pin, pin_net in pins.items() if out_pin in outputs_of[rvt_name(cell)]]

    taken = set()
    cut = set()
    queue = deque(net for _, net in outputs + PROBES)
    for _, net in outputs + PROBES:
        if net not in driver:
            fail(f"net {net} not found or not driven")
    seen = set()
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        if net in scan_input_nets:
            cut.add(net)
            continue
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

    # TREE LEAVES
    # Each tree gives three register clock pins: the earliest rise, the latest edge of either
    # kind, and the pin whose pulse width changes most, at the ranking corner's delays. The
    # falling edge counts for the latest, because at SS it trails the rising one by 2 to 3 ps a
    # stage and the bench judges every edge. A flop outside the
    # clocking unit that drives the cone is passed over, because its output would meet a cut net.
    candidates = {}
    for domain, root, _ in TREES:
        walk_loads = loads
        if args.through_gates:
            walk_loads = {net: loads.get(net, []) + macro_clock_loads.get(net, [])
                          for net in set(loads) | set(macro_clock_loads)}
        found = [(name, path, pin) for name, path, pin in tree_leaves(root, instances, outputs_of, walk_loads,
                                                                      args.through_gates)
                 if name in taken or pin != "CLK" or not any(
                     net in seen for out_pin, net in instances[name][1].items()
                     if out_pin in outputs_of[rvt_name(instances[name][0])])]
        if not found:
            fail(f"no register clock pin in the {domain} tree")
        candidates[domain] = found
    wanted = {plain(name) for found in candidates.values() for leaf, path, _ in found
              for name in [leaf] + [hop[0] for hop in path]}
    arcs, wires = read_tree_delays(args.leaf_sdf, wanted, args.leaf_triple)
    chosen = []
    for domain, root, probe in TREES:
        root_driver = f"{plain(driver[root])}/" + next(
            pin for pin, net in instances[driver[root]][1].items() if net == root)
        ranked = []
        for leaf, path, leaf_pin in sorted(candidates[domain]):
            rise, fall = leaf_arrivals(root_driver, leaf, path, instances, arcs, wires, leaf_pin)
            ranked.append((rise, fall - rise, leaf, path, leaf_pin))
        picks = [min(ranked, key=lambda r: r[0]), max(ranked, key=lambda r: max(r[0], r[0] + r[1])),
                 max(ranked, key=lambda r: abs(r[1]))]
        for role, (rise, change, leaf, path, leaf_pin) in zip(LEAF_ROLES, picks):
            chosen.append((domain, probe, role, leaf, path, rise, change, len(ranked), leaf_pin))
            if leaf_pin == "CLK":
                taken.add(leaf)
            taken.update(hop[0] for hop in path)

    # A functional clock gate on a chosen path has its enable held high, and its test enable
    # keeps scan_en through the cells that carry it from the port.
    held_enables = set()
    gates_on_paths = sorted({hop[0] for *_, path, _, _, _, _ in chosen for hop in path
                             if CLOCK_GATE.match(rvt_name(instances[hop[0]][0]))})
    for name in gates_on_paths:
        pins = instances[name][1]
        if "ENA" not in pins or "SE" not in pins:
            fail(f"{plain(name)}: clock gate without ENA or SE")
        held_enables.add(pins["ENA"])
        queue = deque([pins["SE"]])
        while queue:
            net = queue.popleft()
            if net in INPUTS or net in held_enables:
                continue
            if net in ports:
                fail(f"port {net} reaches the test enable of {plain(name)}")
            if net not in driver or SEQUENTIAL.match(instances[driver[net]][0]):
                fail(f"the test enable of {plain(name)} does not come from scan_en through cells")
            source = driver[net]
            if source in taken:
                continue
            taken.add(source)
            queue.extend(value for pin, value in instances[source][1].items()
                         if pin not in outputs_of[rvt_name(instances[source][0])])

    # A chosen flop keeps only its clock. Its other inputs are held_enables low unless a cell of the
    # module or one of its ports drives them. A register file leaf is probed at the net on its
    # clock pin, because the macro has no cell model.
    for domain, probe, role, leaf, path, *_, leaf_pin in chosen:
        if leaf_pin != "CLK":
            continue
        for pin, net in instances[leaf][1].items():
            model = rvt_name(instances[leaf][0])
            if pin != "CLK" and pin not in outputs_of[model] and net not in INPUTS \
                    and driver.get(net) not in taken:
                cut.add(net)
    cut -= held_enables

    # MODULE
    nets = set()
    for name in taken:
        nets.update(instances[name][1].values())
    nets -= set(INPUTS)
    lines = ["module ftc_clocking ("]
    lines += [f"  input  wire {port}," for port in INPUTS]
    lines += [f"  output wire {port}{',' if k < len(outputs) - 1 else ''}" for k, (port, _) in enumerate(outputs)]
    lines.append(");")
    lines.append("")
    lines += [f"  wire {net} ;" for net in sorted(nets)]
    lines.append("")
    lines.append("  // OUTPUTS AND PROBES")
    lines += [f"  assign {port} = {'~' if port in inverted else ''}{net} ;" for port, net in outputs]
    lines += [f"  wire {probe} = {net} ;" for probe, net in PROBES]
    for domain, _, probe in TREES:
        pins = [f"{leaf} .CLK" if leaf_pin == "CLK" else f"{instances[leaf][1][leaf_pin]} "
                for d, p, role, leaf, *_, leaf_pin in chosen if d == domain]
        lines.append(f"  wire [{len(pins) - 1}:0] {probe} = {{{', '.join(reversed(pins))}}};")
    if held_enables:
        lines.append("")
        lines.append("  // HELD ENABLES")
        lines += [f"  assign {net} = 1'b1;" for net in sorted(held_enables)]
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
    def gate_of(path):
        gates = [plain(hop[0]) for hop in path if CLOCK_GATE.match(rvt_name(instances[hop[0]][0]))]
        return gates[-1] if gates else "ungated"

    Path(args.leaf_list).write_text("".join(
        f"{domain} {role} {plain(leaf)}{'' if leaf_pin == 'CLK' else '/' + leaf_pin} {len(path)} {rise:.1f} {change:+.1f}"
        f"{' ' + gate_of(path) if args.through_gates else ''}\n"
        for domain, _, role, leaf, path, rise, change, _, leaf_pin in chosen))
    Path(args.reset_list).write_text("".join(
        f"{output} {plain(net)} {'inverted' if flipped else 'direct'} {count} {plain(driver[net])} "
        f"{instances[driver[net]][0]} held {','.join(plain(n) for n in held) or 'none'}\n"
        for output, _, _, _, net, flipped, held, count in resets))

    cells = {}
    for name in taken:
        kind = re.sub(r"x(p|\d).*", "", instances[name][0])
        cells[kind] = cells.get(kind, 0) + 1
    print(f"clocking netlist: {len(taken)} cells, {len(cut)} cut nets "
          f"({', '.join(sorted(cut)) or 'none'})")
    print("cells: " + ", ".join(f"{kind} {count}" for kind, count in sorted(cells.items())))
    for output, port, first, second, net, flipped, held, count in resets:
        print(f"{output}: {plain(net)} from {instances[driver[net]][0]} {plain(driver[net])}"
              f"{', inverted' if flipped else ''}, {count} cells from {port}, {TEST_MODE} and {plain(second)} "
              f"(after {plain(first)}), held low: {', '.join(plain(n) for n in held) or 'none'}")
    if args.through_gates:
        print(f"functional clock gates on the chosen paths: {len(gates_on_paths)}, enables held high: {len(held_enables)}")
    for domain, _, role, leaf, path, rise, change, count, leaf_pin in chosen:
        print(f"{domain} leaf {role} of {count}: {plain(leaf)}{'' if leaf_pin == 'CLK' else '/' + leaf_pin}, "
              f"{len(path)} tree cells, {rise:.1f} ps after the mux at {args.leaf_triple}, width {change:+.1f} ps"
              f"{', behind ' + gate_of(path) if args.through_gates else ''}")


if __name__ == "__main__":
    main()
