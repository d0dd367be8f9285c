import argparse
import re
import sys
from pathlib import Path

# A bad input for the netlist checks: the loads of one cell's output take another net instead.
# The case file holds three words: the instance name as the netlist writes it without its escape
# (a prefix up to the first '$' or '[' is enough), the output pins to follow (comma-separated), and
# the net that the loads take. Declarations and the driving cell itself are left as they are.

CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\)")
DECLARATION = re.compile(r"^\s*(wire|input|output|inout)\b")


def fail(message):
    print(f"FAIL netlist rewire: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", help="case file: instance, output pins, new net")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    words = Path(args.case).read_text().split()
    if len(words) != 3:
        fail(f"{args.case}: three words expected, found {len(words)}")
    instance, pins, new_net = words[0], set(words[1].split(",")), words[2]

    text = Path(args.netlist).read_text()
    statements = text.split(";")
    head = re.compile(r"^\s*\w+\s+\\?" + re.escape(instance) + r"(?:[$\[\s(]|$)")
    drivers = [k for k, statement in enumerate(statements)
               if head.match(statement) and not DECLARATION.match(statement)]
    if len(drivers) != 1:
        fail(f"{len(drivers)} instances named {instance}, one expected")
    outputs = [net for pin, net in CONNECTION.findall(statements[drivers[0]]) if pin in pins]
    if not outputs:
        fail(f"{instance} has none of the pins {','.join(sorted(pins))}")

    replaced = 0
    for net in outputs:
        token = re.compile(r"(?<![\w\\$.])" + re.escape(net) + (r"(?=\s)" if net.startswith("\\") else r"(?![\w$\[])"))
        for k, statement in enumerate(statements):
            if k == drivers[0] or DECLARATION.match(statement):
                continue
            statement, count = token.subn(new_net + " ", statement)
            statements[k] = statement
            replaced += count
    if replaced == 0:
        fail(f"no load of {', '.join(outputs)} found")
    Path(args.output).write_text(";".join(statements))
    print(f"netlist rewire: {replaced} loads of {', '.join(outputs)} ({instance}) now take {new_net}")


if __name__ == "__main__":
    main()
