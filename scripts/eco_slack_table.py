#!/usr/bin/env python3
# Slack table of a metal-only ECO, from the four timing sessions

import re
import sys


def read(path):
    values = {}
    order = []
    worst = None
    for line in open(path):
        match = re.match(r"slack: (slow|fast) worst (setup|hold) (-?[\d.]+) ps", line)
        if match:
            worst = float(match.group(3))
            continue
        match = re.match(r"slack: (\S+) (setup|hold) (\S+)", line)
        if match:
            values[match.group(1)] = match.group(3)
            order.append(match.group(1))
    if worst is None or not order:
        sys.exit(f"eco_slack_table: {path} has no slack lines")
    return worst, values, order


def main():
    before_slow, after_slow, before_fast, after_fast = (read(path) for path in sys.argv[1:5])
    rows = [("Net", "Setup SS before", "Setup SS after", "Hold FF before", "Hold FF after")]
    rows.append(("(whole level)", f"{before_slow[0]:.1f}", f"{after_slow[0]:.1f}", f"{before_fast[0]:.1f}",
                 f"{after_fast[0]:.1f}"))
    for net in after_slow[2]:
        rows.append((net, before_slow[1].get(net, "none"), after_slow[1][net], before_fast[1].get(net, "none"),
                     after_fast[1].get(net, "none")))
    widths = [max(len(row[column]) for row in rows) for column in range(5)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)
    missing = [row[0] for row in rows[2:] if "none" in (row[2], row[4]) or "unconstrained" in (row[2], row[4])]
    if missing:
        sys.exit(f"eco_slack_table: no path after the ECO through {' '.join(missing)}")


if __name__ == "__main__":
    main()
