import argparse
import gzip
import re
import sys
from pathlib import Path

INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) (.*)\)\s*$")
INSTANCE = re.compile(r"^\s*\(INSTANCE ?(.*)\)\s*$")


def fail(message):
    print(f"FAIL clock controller SDF: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(path):
    """Instance and pin of an SDF pin path, or None and the port name."""
    match = re.match(r"^(.*[^\\])/([^/]+)$", path)
    if match is None:
        return None, plain(path)
    return plain(match.group(1)), match.group(2)


def blocks(lines):
    """Header lines, then each CELL block of the file as its list of lines."""
    header = []
    cells = []
    current = None
    depth = 0
    for number, line in enumerate(lines, 1):
        if current is None and line.startswith(" (CELL"):
            current = []
        if current is None:
            header.append(line)
            continue
        current.append(line)
        depth += line.count("(") - line.count(")") - line.count("\\(") + line.count("\\)")
        if depth < 0:
            fail(f"line {number}: unbalanced parentheses")
        if depth == 0:
            cells.append(current)
            current = None
    if current is not None:
        fail("the file ends inside a CELL")
    return header, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf", help="SDF of the whole block")
    parser.add_argument("instances", help="cells of the gate-level module, type and instance name a line")
    parser.add_argument("ports", help="input ports of the module, comma-separated")
    parser.add_argument("output")
    parser.add_argument("--cell-type", default="ftc_clocking")
    args = parser.parse_args()

    try:
        cell_type = {}
        for line in Path(args.instances).read_text().splitlines():
            if line.strip():
                kind, name = line.split()
                cell_type[name.lstrip("\\")] = kind
        opener = gzip.open if args.sdf.endswith(".gz") else open
        with opener(args.sdf, "rt") as handle:
            lines = handle.read().splitlines()
    except (OSError, EOFError) as error:
        fail(str(error))
    taken = set(cell_type)
    ports = set(args.ports.split(","))
    if not lines or not lines[0].startswith("(DELAYFILE"):
        fail(f"{args.sdf} is not an SDF file")

    header, cells = blocks(lines[:-1])
    if lines[-1].strip() != ")":
        fail("the file does not end with the DELAYFILE's closing parenthesis")

    # CELLS AND WIRES
    kept = []
    wires = 0
    annotated = set()
    for cell in cells:
        instance = next((INSTANCE.match(line) for line in cell if INSTANCE.match(line)), None)
        if instance is None:
            fail(f"CELL without INSTANCE: {cell[:3]}")
        name = plain(instance.group(1).strip())
        # The top cell holds the wires. A wire is kept where its load is in the module and it
        # starts at a cell of the module or at one of its input ports.
        if name == "":
            block = []
            for line in cell:
                match = INTERCONNECT.match(line)
                if match is None:
                    block.append(re.sub(r'\(CELLTYPE "[^"]*"\)', f'(CELLTYPE "{args.cell_type}")', line))
                    continue
                source_instance, source_pin = split_pin(match.group(1))
                load_instance, _ = split_pin(match.group(2))
                if load_instance not in taken:
                    continue
                if (source_instance is None and source_pin in ports) or source_instance in taken:
                    block.append(line)
                    wires += 1
            kept.append(block)
        elif name in taken:
            annotated.add(name)
            kept.append(cell)

    # Tie cells have no arcs, so they need no CELL.
    unannotated = sorted(n for n in taken - annotated if not cell_type[n].startswith("TIE"))
    if unannotated:
        fail(f"cells without delays: {', '.join(unannotated)}")
    if wires == 0:
        fail("no wire of the module in the SDF")
    output = header + [line for cell in kept for line in cell] + [lines[-1]]
    Path(args.output).write_text("\n".join(output) + "\n")
    print(f"SDF cut down: {len(annotated)} of {len(taken)} cells and {wires} wires annotated")


if __name__ == "__main__":
    main()
