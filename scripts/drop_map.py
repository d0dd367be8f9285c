# A register file is one supply terminal in the drop lists, so it is drawn as a small square.
# Every file must be read in full: a missing file or an unreadable line fails.
import argparse
import csv
import struct
import sys
import zlib
from collections import defaultdict

DIE = (334.8, 66.96)
SCALE = 3  # pixels per um


def fail(message):
    print(f"FAIL drop map: {message}", file=sys.stderr)
    sys.exit(1)


def read_voltages(path, reference):
    drops = []
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                try:
                    x = float(row["X location"])
                    y = float(row["Y location"])
                    volts = float(row["Voltage"])
                except (KeyError, TypeError, ValueError):
                    fail(f"{path}: cannot read line {row}")
                drops.append((x, y, abs(volts - reference), row["Instance"]))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not drops:
        fail(f"{path} holds no voltage")
    return drops


def strap_currents(path):
    """Current into each M9 strap, keyed by the strap's x in um, summed over its M9-M8 vias."""
    straps = defaultdict(float)
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                try:
                    layers = {row["Node0 Layer"], row["Node1 Layer"]}
                    if layers != {"M8", "M9"}:
                        continue
                    x = float(row["Node0 X location"])
                    current = abs(float(row["Current"]))
                except (KeyError, TypeError, ValueError):
                    fail(f"{path}: cannot read line {row}")
                straps[round(x, 1)] += current
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not straps:
        fail(f"{path} holds no via from M9 to M8")
    # Vias of one strap lie within its 1.6 um width: join x values closer than 2 um.
    groups = []
    for x in sorted(straps):
        if groups and x - groups[-1][-1][0] < 2.0:
            groups[-1].append((x, straps[x]))
        else:
            groups.append([(x, straps[x])])
    return [(sum(x for x, _ in g) / len(g), sum(c for _, c in g)) for g in groups]


def colour(fraction):
    """Dark blue through green and yellow to red at the limit; white beyond it."""
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 20, 90)), (0.35, (0, 140, 200)), (0.6, (40, 190, 60)), (0.8, (240, 220, 0)), (1.0, (220, 30, 20))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def panel(drops, volts, limit_pct):
    width = int(DIE[0] * SCALE)
    height = int(DIE[1] * SCALE)
    bins = {}
    # A register file is one terminal in the list, drawn as a square of 5 um so that it shows.
    for x, y, drop, name in drops:
        reach = 2 if "u_macro" in name else 0
        for dx in range(-reach, reach + 1):
            for dy in range(-reach, reach + 1):
                key = (int(x) + dx, int(y) + dy)
                bins[key] = max(bins.get(key, 0.0), drop)
    rows = []
    for py in range(height):
        y = int((height - 1 - py) / SCALE)
        row = bytearray()
        for px in range(width):
            x = int(px / SCALE)
            drop = bins.get((x, y))
            if drop is None:
                row += bytes((0, 0, 0))
            else:
                row += bytes(colour(100.0 * drop / volts / limit_pct))
        rows.append(bytes(row))
    return rows, width


def write_png(path, rows, width):
    raw = b"".join(b"\x00" + row for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, len(rows), 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("png")
    parser.add_argument("table")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=1.2)
    args = parser.parse_args()

    rows = []
    lines = [f"Static drop and M9 strap currents of {args.run}", ""]
    for net, reference in (("VDD", args.volts), ("VSS", 0.0)):
        drops = read_voltages(f"{args.run}/ir/{net}.voltage.csv", reference)
        worst = max(drops, key=lambda item: item[2])
        image, width = panel(drops, args.volts, args.limit_pct)
        if rows:
            rows += [bytes(3 * width)] * 6
        rows += image
        lines.append(f"{net}: worst drop {1000 * worst[2]:.2f} mV ({100 * worst[2] / args.volts:.3f}%) at {worst[3]} ({worst[0]:.1f}, {worst[1]:.1f})")
        straps = strap_currents(f"{args.run}/ir/{net}.current.csv")
        total = sum(current for _, current in straps)
        lines.append(f"{net}: {len(straps)} M9 straps, {1000 * total:.2f} mA in all")
        lines.append(f"  {'strap x (um)':>12}  {'current (mA)':>12}")
        for x, current in straps:
            lines.append(f"  {x:12.1f}  {1000 * current:12.2f}")
        lines.append("")
    write_png(args.png, rows, width)
    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"PASS drop map: {args.png}")


if __name__ == "__main__":
    main()
