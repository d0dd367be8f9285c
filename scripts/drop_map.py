import argparse
import csv
import io
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

import numpy as np
from matplotlib import colormaps
from matplotlib.figure import Figure
from matplotlib.patches import Rectangle
from PIL import Image

BIN_UM = 1.0  # map resolution


def fail(message):
    print(f"FAIL drop map: {message}", file=sys.stderr)
    sys.exit(1)


# INPUTS
# Every file is read in full: a missing file, a missing column or a line that does not parse fails.
def read_voltages(path, reference):
    drops = []
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            for row in reader:
                try:
                    x = float(row["X location"])
                    y = float(row["Y location"])
                    volts = float(row["Voltage"])
                    name = row["Instance"]
                except (KeyError, TypeError, ValueError):
                    fail(f"{path}: line {reader.line_num} is not a full voltage record")
                drops.append((x, y, abs(volts - reference), name))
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
            reader = csv.DictReader(handle)
            for row in reader:
                try:
                    layers = {row["Node0 Layer"], row["Node1 Layer"]}
                    x = float(row["Node0 X location"])
                    current = abs(float(row["Current"]))
                except (KeyError, TypeError, ValueError):
                    fail(f"{path}: line {reader.line_num} is not a full current record")
                if layers == {"M8", "M9"}:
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
    return [(sum(x for x, _ in group) / len(group), sum(c for _, c in group)) for group in groups]


def macro_sizes(folder):
    """Width and height in um of every macro that the run characterized, by master name."""
    sizes = {}
    for lef in sorted(folder.glob("*/signoff_view.lef")):
        master = lef.parent.name
        try:
            words = lef.read_text().split()
        except OSError as error:
            fail(f"cannot read {lef}: {error}")
        try:
            at = words.index("SIZE")
            sizes[master] = (float(words[at + 1]), float(words[at + 3]))
        except (ValueError, IndexError):
            fail(f"{lef} gives no SIZE")
    if not sizes:
        fail(f"no macro view under {folder}")
    return sizes


def read_def(path, sizes):
    """Die box and macro boxes in um, from the header and the COMPONENTS section of the DEF."""
    scale = None
    die = None
    macros = []
    in_components = False
    statement = ""
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if not in_components:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        scale = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                        die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                    elif words[0] == "COMPONENTS":
                        in_components = True
                    continue
                if words[:2] == ["END", "COMPONENTS"]:
                    break
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                fields = statement.split()
                statement = ""
                if len(fields) < 3 or fields[2] not in sizes:
                    continue
                for keyword in ("FIXED", "PLACED"):
                    if keyword in fields:
                        at = fields.index(keyword)
                        break
                else:
                    fail(f"{path}: macro {fields[1]} is not placed")
                try:
                    x, y, orient = float(fields[at + 2]), float(fields[at + 3]), fields[at + 5]
                except (ValueError, IndexError):
                    fail(f"{path}: cannot read the placement of {fields[1]}")
                width, height = sizes[fields[2]]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros.append((fields[1], x, y, width, height))
            else:
                fail(f"{path} ends before END COMPONENTS")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if scale is None or die is None:
        fail(f"{path} gives no UNITS or DIEAREA")
    die = tuple(value / scale for value in die)
    macros = [(name, x / scale, y / scale, width, height) for name, x, y, width, height in macros]
    if not macros:
        fail(f"{path} places none of {', '.join(sorted(sizes))}")
    return die, macros


# MAP
def drop_grid(drops, die):
    """Worst drop in mV in each bin of BIN_UM, NaN where no supply terminal lies."""
    columns = int(np.ceil((die[2] - die[0]) / BIN_UM))
    rows = int(np.ceil((die[3] - die[1]) / BIN_UM))
    grid = np.full((rows, columns), np.nan)
    xs = np.array([x for x, _, _, _ in drops])
    ys = np.array([y for _, y, _, _ in drops])
    values = 1000.0 * np.array([drop for _, _, drop, _ in drops])
    column = np.clip(((xs - die[0]) / BIN_UM).astype(int), 0, columns - 1)
    row = np.clip(((ys - die[1]) / BIN_UM).astype(int), 0, rows - 1)
    filled = np.full(grid.shape, -1.0)
    np.maximum.at(filled, (row, column), values)
    grid[filled >= 0] = filled[filled >= 0]
    return grid


def draw(path, title, die, macros, rails, volts, limit_pct):
    limit_mv = 10.0 * limit_pct * volts
    width_um = die[2] - die[0]
    height_um = die[3] - die[1]

    # Layout in inches, from the bottom: colour scale, lower panel, upper panel, titles. At 100 dpi
    # the picture is 1000 px wide, and each panel keeps the die's aspect.
    figure_width = 10.0
    left = 0.6
    panel_width = 9.0
    panel_height = panel_width * height_um / width_um
    scale_bottom = 0.45
    scale_height = 0.14
    lower_bottom = scale_bottom + scale_height + 0.85
    upper_bottom = lower_bottom + panel_height + 0.55
    figure_height = upper_bottom + panel_height + 0.6
    figure = Figure(figsize=(figure_width, figure_height), dpi=100)

    def box(x, y, width, height):
        return [x / figure_width, y / figure_height, width / figure_width, height / figure_height]

    label_box = {"facecolor": "black", "alpha": 0.6, "edgecolor": "none", "pad": 1.5}
    colours = colormaps["inferno"].with_extremes(bad="#c8c8c8", over="#35c8ff")
    for bottom, (net, worst, grid) in zip((upper_bottom, lower_bottom), rails):
        axes = figure.add_axes(box(left, bottom, panel_width, panel_height))
        image = axes.imshow(grid, origin="lower", extent=(die[0], die[2], die[1], die[3]), cmap=colours,
                            vmin=0.0, vmax=limit_mv, interpolation="nearest", aspect="equal")
        for _, x, y, width, height in macros:
            axes.add_patch(Rectangle((x, y), width, height, fill=False, edgecolor="#3060ff", linewidth=0.9))

        worst_mv = 1000.0 * worst[2]
        axes.plot(worst[0], worst[1], marker="o", markersize=8, markerfacecolor="none", markeredgecolor="#00ff60",
                  markeredgewidth=1.5)
        east = worst[0] < die[0] + 0.8 * width_um
        axes.annotate(f"{worst_mv:.2f} mV", (worst[0], worst[1]), xytext=(8 if east else -8, 0),
                      textcoords="offset points", ha="left" if east else "right", va="center", color="#00ff60",
                      fontsize=10, fontweight="bold", bbox=label_box)

        axes.set_title(f"{net}, worst {worst_mv:.2f} mV ({100 * worst[2] / volts:.2f}%) at {worst[3]}",
                       fontsize=9, loc="left")
        axes.text(0.004, 0.97, net, transform=axes.transAxes, ha="left", va="top", fontsize=13,
                  fontweight="bold", color="white", bbox=label_box)
        axes.set_ylabel("y (um)", fontsize=9)
        axes.tick_params(labelsize=8)
    axes.set_xlabel("x (um)", fontsize=9)

    scale_axes = figure.add_axes(box(left, scale_bottom, panel_width, scale_height))
    worst_overall = 1000.0 * max(worst[2] for _, worst, _ in rails)
    scale = figure.colorbar(image, cax=scale_axes, orientation="horizontal",
                            extend="max" if worst_overall > limit_mv else "neither")
    scale.set_label(f"static drop (mV), scale up to the {limit_pct:.1f}% limit", fontsize=9, labelpad=2)
    scale.ax.tick_params(labelsize=8)
    percent = scale.ax.secondary_xaxis("top", functions=(lambda mv: mv / volts / 10.0,
                                                         lambda pct: pct * volts * 10.0))
    percent.set_xlabel(f"% of {volts:g} V", fontsize=9, labelpad=2)
    percent.tick_params(labelsize=8)
    figure.text(left / figure_width, 1 - 0.22 / figure_height, title, fontsize=10, fontweight="bold", va="center")
    figure.text((left + panel_width) / figure_width, 1 - 0.22 / figure_height,
                "macros outlined, grey where no cell is placed", fontsize=9, ha="right", va="center")

    # Written as a palette PNG to keep the file small.
    buffer = io.BytesIO()
    figure.savefig(buffer, format="png", dpi=100)
    buffer.seek(0)
    picture = Image.open(buffer).convert("RGB").quantize(colors=256, method=Image.Quantize.MAXCOVERAGE,
                                                         dither=Image.Dither.NONE)
    picture.save(path, optimize=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("png")
    parser.add_argument("table")
    parser.add_argument("--limits", required=True, help="limits file with [limits] ir_drop_pct")
    parser.add_argument("--volts", type=float, default=0.7)
    args = parser.parse_args()
    run = Path(args.run)
    if not run.is_dir():
        fail(f"no run folder at {run}")

    try:
        with open(args.limits, "rb") as handle:
            limit_pct = float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        fail(f"cannot read [limits] ir_drop_pct from {args.limits}: {error!r}")
    limit_mv = 10.0 * limit_pct * args.volts

    sizes = macro_sizes(run / "macros")
    die, macros = read_def(run / "layout" / "final.def", sizes)

    rails = []
    lines = [f"Static drop and M9 strap currents of {run}", ""]
    for net, reference in (("VDD", args.volts), ("VSS", 0.0)):
        drops = read_voltages(run / "ir" / f"{net}.voltage.csv", reference)
        worst = max(drops, key=lambda item: item[2])
        rails.append((net, worst, drop_grid(drops, die)))
        lines.append(f"{net}: worst drop {1000 * worst[2]:.2f} mV ({100 * worst[2] / args.volts:.3f}%) "
                     f"at {worst[3]} ({worst[0]:.1f}, {worst[1]:.1f}), limit {limit_mv:.2f} mV ({limit_pct:g}%)")

        straps = strap_currents(run / "ir" / f"{net}.current.csv")
        total = sum(current for _, current in straps)
        lines.append(f"{net}: {len(straps)} M9 straps, {1000 * total:.2f} mA in all")
        lines.append(f"  {'strap x (um)':>12}  {'current (mA)':>12}")
        for x, current in straps:
            lines.append(f"  {x:12.1f}  {1000 * current:12.2f}")
        lines.append("")

    lines.insert(1, f"Die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {len(macros)} macros")
    title = f"Static drop of {run.name}, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um"
    draw(args.png, title, die, macros, rails, args.volts, limit_pct)
    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"PASS drop map: {args.png}")


if __name__ == "__main__":
    main()
