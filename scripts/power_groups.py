#!/usr/bin/env python3
"""Workload power by group and level"""

import argparse
import json
import sys

GROUPS = [
    ("clock network", "clock_power_mw"),
    ("registers", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("memories", "macro_power_mw"),
]


def read_figures(path):
    try:
        with open(path) as report:
            content = json.load(report)
    except (OSError, ValueError) as error:
        sys.exit(f"power: cannot read {path}: {error}")
    figures = content.get("figures", {})
    wanted = [key for _, key in GROUPS] + ["power_mw", "leakage_power_mw"]
    missing = [key for key in wanted if not isinstance(figures.get(key), (int, float))]
    if missing:
        sys.exit(f"power: {path} has no figure {', '.join(missing)}")
    items = content.get("checks", {}).get("power", {}).get("items", [])
    totals = [item.get("text", "") for item in items if item.get("name") == "total"]
    if not totals:
        sys.exit(f"power: {path} has no total item in its power check")
    return figures, totals[0]


def row(name, values):
    return f"{name:<26}" + "".join(f"{value:>15.3f}" for value in values)


parser = argparse.ArgumentParser()
parser.add_argument("--slice", required=True, help="sign-off report of mxu_slice")
parser.add_argument("--top", required=True, help="sign-off report of mxu_top")
parser.add_argument("--slices", type=int, default=4)
args = parser.parse_args()

# Read both levels
print(f"power: reading {args.slice} and {args.top}", file=sys.stderr)
slice_figures, slice_run = read_figures(args.slice)
top_figures, top_run = read_figures(args.top)

# Split the top into its own logic and its slices
# The top's macro group is its slices, each at the slice's own figure.
slice_groups = [slice_figures[key] for _, key in GROUPS]
slices_groups = [value * args.slices for value in slice_groups]
top_groups = [top_figures[key] for _, key in GROUPS[:3]] + [0.0]
slices_at_top = top_figures["macro_power_mw"]
unit_groups = [a + b for a, b in zip(top_groups, slices_groups)]

# Print the table in mW
print("Workload power by group and level, mW; each group holds its leakage")
print(f"mxu_slice: {slice_run}")
print(f"mxu_top: {top_run}")
print(f"{'':<26}" + "".join(f"{name:>15}" for name, _ in GROUPS) + f"{'of it leakage':>15}{'total':>15}")
print(row("mxu_slice, one", slice_groups + [slice_figures["leakage_power_mw"], slice_figures["power_mw"]]))
print(row(f"mxu_slice, all {args.slices}", slices_groups + [slice_figures["leakage_power_mw"] * args.slices,
                                                      slice_figures["power_mw"] * args.slices]))
print(row("mxu_top, own logic", top_groups + [top_figures["leakage_power_mw"], top_figures["power_mw"] - slices_at_top]))
print(row("unit", unit_groups + [slice_figures["leakage_power_mw"] * args.slices + top_figures["leakage_power_mw"],
                                 top_figures["power_mw"]]))
print(f"slices in the top's run: {slices_at_top:.3f} mW, {args.slices} x {slice_figures['power_mw']:.3f} mW "
      f"= {slice_figures['power_mw'] * args.slices:.3f} mW")
