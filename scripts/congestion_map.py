#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from matplotlib.figure import Figure
from matplotlib.patches import Rectangle

ITEM = re.compile(r"violation type: (Horizontal|Vertical) congestion\n"
                  r"\tsrcs: (.*)\n"
                  r"\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
                  r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)\n")
MACRO = re.compile(r"^\s*-\s+(\S+)\s+(fakeregfile_\w+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+(\w+)")
DIE = re.compile(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)")
SIZES = {"fakeregfile_64x64": (8.36, 28.0), "fakeregfile_128x64": (8.36, 33.6)}


def read_items(path):
    text = open(path).read()
    items = []
    position = 0
    for match in ITEM.finditer(text):
        if text[position:match.start()].strip():
            sys.exit(f"FAIL congestion map: {path}: unparsed text at offset {position}")
        items.append(match)
        position = match.end()
    if text[position:].strip():
        sys.exit(f"FAIL congestion map: {path}: unparsed text at offset {position}")
    return items


def read_layout(path):
    die = None
    macros = []
    units = 1000
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = DIE.match(line)
        if match:
            die = [int(value) / units for value in match.groups()]
        match = MACRO.match(line)
        if match:
            name, master, x, y, orient = match.groups()
            macros.append((master, int(x) / units, int(y) / units))
    if die is None:
        sys.exit(f"FAIL congestion map: {path} has no DIEAREA")
    return die, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("layout")
    parser.add_argument("picture")
    parser.add_argument("--title", default="Global route overflow")
    arguments = parser.parse_args()

    items = read_items(arguments.report)
    die, macros = read_layout(arguments.layout)
    figure = Figure(figsize=(14, 3.6), dpi=100)
    axes = figure.add_subplot()
    axes.set_xlim(die[0], die[2])
    axes.set_ylim(die[1], die[3])
    axes.set_aspect("equal")
    for master, x, y in macros:
        width, height = SIZES[master]
        axes.add_patch(Rectangle((x, y), width, height, facecolor="0.85", edgecolor="0.5"))
    tracks = Counter()
    for match in items:
        direction = match.group(1)
        overflow = int(match.group(5))
        x0, y0, x1, y1 = (float(match.group(k)) for k in range(6, 10))
        colour = "tab:red" if direction == "Horizontal" else "tab:blue"
        axes.add_patch(Rectangle((x0, y0), max(x1 - x0, 1.2), max(y1 - y0, 1.2), color=colour,
                                 alpha=min(1.0, 0.35 + 0.3 * overflow)))
        tracks[direction] += overflow
    axes.set_title(f"{arguments.title}: {len(items)} gcell edges, "
                   f"{tracks['Horizontal']} horizontal and {tracks['Vertical']} vertical tracks over "
                   f"(red horizontal, blue vertical; grey register files)", fontsize=9)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    figure.tight_layout()
    figure.savefig(arguments.picture)
    print(f"PASS congestion map: {len(items)} edges, {sum(tracks.values())} tracks, {arguments.picture}")


if __name__ == "__main__":
    main()
