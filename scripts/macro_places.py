#!/usr/bin/env python3
import re
import sys

MACRO = re.compile(r"^\s*-\s+(\S+)\s+(fakeregfile_\w+)\b(.*)$")
PLACE = re.compile(r"\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_macros(path):
    units = None
    macros = {}
    in_components = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = MACRO.match(line)
            if not match:
                continue
            name, master, rest = match.groups()
            place = PLACE.search(rest)
            if not place:
                sys.exit(f"FAIL macro places: {path}: line {number} gives {name} no place on its line")
            status, x, y, orient = place.groups()
            macros[name] = (master, int(x), int(y), orient, status)
    if units is None:
        sys.exit(f"FAIL macro places: {path} has no UNITS line")
    if not macros:
        sys.exit(f"FAIL macro places: {path} has no register file")
    return units, macros


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: macro_places.py REFERENCE.def LAYOUT.def")
    ref_units, reference = read_macros(sys.argv[1])
    units, layout = read_macros(sys.argv[2])
    if units != ref_units:
        sys.exit(f"FAIL macro places: {units} database units per um against the reference's {ref_units}")
    failures = 0
    for name in sorted(set(reference) | set(layout)):
        if name not in layout:
            print(f"FAIL {name}: missing from the layout")
            failures += 1
            continue
        if name not in reference:
            print(f"FAIL {name}: not in the reference")
            failures += 1
            continue
        ref_master, ref_x, ref_y, ref_orient, _ = reference[name]
        master, x, y, orient, status = layout[name]
        if (master, x, y, orient) != (ref_master, ref_x, ref_y, ref_orient):
            print(f"FAIL {name}: {master} at ({x / units:.3f}, {y / units:.3f}) {orient}, "
                  f"reference {ref_master} at ({ref_x / units:.3f}, {ref_y / units:.3f}) {ref_orient}")
            failures += 1
        elif status != "FIXED":
            print(f"FAIL {name}: {status}, not FIXED")
            failures += 1
    if failures:
        print(f"FAIL macro places: {failures} of {len(reference)} register files differ")
        sys.exit(1)
    print(f"PASS macro places: {len(reference)} register files at the reference's places and orientations")


if __name__ == "__main__":
    main()
