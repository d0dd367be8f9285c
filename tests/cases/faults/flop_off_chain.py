#!/usr/bin/env python3
# Deliberate test bug: in a copy of the final netlist, one scan flop in the middle of chain 5 is
# left off its chain. The next flop's SI takes the net that fed the skipped flop, so the chain is
# one flop shorter than its definition. Run from the root of a copy of the project.
import os
import re
import sys

RESULTS = "build/flow/results/asap7/bream_ftc/base"
CHAIN = "5"

netlist_path = sys.argv[1] if len(sys.argv) > 1 else os.path.join(RESULTS, "6_final.v")
chains_path = sys.argv[2] if len(sys.argv) > 2 else os.path.join(RESULTS, "bream_ftc.scan_chains")


def fail(message):
    print(f"flop off chain: {message}")
    sys.exit(1)


# CHAIN DEFINITION
# Flops of one segment follow each other directly, with no lockup latch between them.
segments = []
chain = None
with open(chains_path) as chains:
    for line in chains:
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            chain = words[1]
        elif words[0] in ("segment", "latch", "end"):
            if chain == CHAIN and words[0] == "segment":
                segments.append([])
        elif words[0] == "flop" and chain == CHAIN and segments:
            segments[-1].append(words[1].replace("\\", ""))
longest = max(segments, key=len, default=[])
if len(longest) < 4:
    fail(f"chain {CHAIN} has no segment of four flops in {chains_path}")
middle = len(longest) // 2
skipped, following = longest[middle], longest[middle + 1]

# NETLIST
with open(netlist_path) as netlist_file:
    netlist = netlist_file.read()


def scan_input(name):
    start = netlist.find(f"\\{name} ")
    if start < 0:
        fail(f"no instance {name} in {netlist_path}")
    end = netlist.find(");", start)
    match = re.search(r"\.SI\(([^)]*)\)", netlist[start:end])
    if match is None:
        fail(f"instance {name} has no SI pin")
    return start + match.start(1), start + match.end(1), match.group(1)


_, _, skipped_net = scan_input(skipped)
first, last, following_net = scan_input(following)
if skipped_net == following_net:
    fail(f"{skipped} and {following} already share SI net {skipped_net}")
damaged = netlist[:first] + skipped_net + netlist[last:]

# The damaged file is written beside the copy and moved over it, so that a linked original is
# never written through.
with open(netlist_path + ".damaged", "w") as output:
    output.write(damaged)
os.replace(netlist_path + ".damaged", netlist_path)
print(f"flop off chain: {following} SI moved from {following_net} to {skipped_net}, skipping {skipped}")
