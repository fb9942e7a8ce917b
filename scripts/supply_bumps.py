#!/usr/bin/env python3
# Supply bumps of the top

import argparse
import re
import sys

BUMP_PITCH = 40.0
RAIL_STEP = 20.0
EDGE = 7.0
PAD = 12.0

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--toml", required=True)
parser.add_argument("--layer", default="M9")
args = parser.parse_args()

# Read the die and the straps of each rail
text = open(args.def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
width, height = die[2] - die[0], die[3] - die[1]
special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
straps = {}
for net_text in re.findall(r"^\s*- (\S+.*?);\s*$", special, re.S | re.M):
    net = net_text.split()[0]
    for x0, y0, x1, y1 in re.findall(
            r"%s \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)" % args.layer, net_text):
        x1 = x0 if x1 == "*" else x1
        if x0 == x1:
            straps.setdefault(net, []).append((float(x0) / units, float(y0) / units, float(y1) / units))
for net in ("VDD", "VSS"):
    if not straps.get(net):
        sys.exit(f"supply_bumps: no {args.layer} straps of {net} in {args.def_path}")
    straps[net].sort()
print(f"supply_bumps: die {width:.3f} x {height:.3f} um, "
      + ", ".join(f"{len(straps[net])} {args.layer} straps of {net}" for net in ("VDD", "VSS")))

# Lay the bump array at the die's centre
rows = int((height - 2 * EDGE) // BUMP_PITCH) + 1
columns = int((width - 2 * EDGE) // RAIL_STEP) + 1
row_ys = [die[1] + height / 2 + BUMP_PITCH * (index - (rows - 1) / 2) for index in range(rows)]
column_xs = [die[0] + width / 2 + RAIL_STEP * (index - (columns - 1) / 2) for index in range(columns)]
middle = (columns - 1) // 2
print(f"supply_bumps: {rows} rows at {', '.join(f'{y:.2f}' for y in row_ys)} um, "
      f"{columns} columns from {column_xs[0]:.2f} to {column_xs[-1]:.2f} um")

# Feed each bump's two nearest straps of its rail at the pad's rows
sources = {"VDD": [], "VSS": []}
for column, x in enumerate(column_xs):
    net = "VDD" if (column - middle) % 2 == 0 else "VSS"
    pair = sorted(straps[net], key=lambda strap: abs(strap[0] - x))[:2]
    if len(pair) < 2 or abs(pair[0][0] - pair[1][0]) > PAD:
        sys.exit(f"supply_bumps: no two {net} straps under the pad at x {x:.2f} um")
    for y in row_ys:
        for strap_x, y0, y1 in sorted(pair):
            for point_y in (y - PAD / 2, y, y + PAD / 2):
                if y0 <= point_y <= y1:
                    sources[net].append((strap_x, point_y))
for net in ("VDD", "VSS"):
    print(f"supply_bumps: {net}: {len(sources[net])} source points")

# Write the power section
block = [
    "# Supply bumps",
    "# Written by scripts/supply_bumps.py from the top's power grid; run make",
    "# supply-bumps after a change of the outline or the M9 straps. The die is",
    "# assumed to be fed from a bump array of 40 um pitch for each rail, set at",
    "# the die's centre, with the rails alternating 20 um apart along each row.",
    "# Each bump's 12 um pad covers the two M9 straps of its rail nearest its",
    "# centre and feeds each at the pad's rows.",
    "[power]",
]
for net in ("VDD", "VSS"):
    block.append(f"sources.{net} = [")
    block += [f'  ["{args.layer}", {x:.2f}, {y:.2f}],' for x, y in sources[net]]
    block.append("]")
config = open(args.toml).read()
start = config.find("# Supply bumps\n")
if start < 0:
    sys.exit(f"supply_bumps: no power section in {args.toml}")
open(args.toml, "w").write(config[:start] + "\n".join(block) + "\n")
print(f"supply_bumps: power section of {args.toml} written")
