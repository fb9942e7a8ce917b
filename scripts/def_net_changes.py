#!/usr/bin/env python3
# Nets whose wires differ between two DEF files of one level

import argparse
import re
import sys


def read_nets(path):
    nets = {}
    inside = False
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                if name is not None:
                    nets[name] = "".join(lines)
                return nets
            if not inside:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                if name is not None:
                    nets[name] = "".join(lines)
                name = match.group(1).replace("\\", "")
                lines = [line]
            elif name is not None:
                lines.append(line)
    sys.exit(f"def_net_changes: {path} has no complete NETS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--changed", required=True, help="nets that the change cut or made, one a line")
    arguments = parser.parse_args()

    before = read_nets(arguments.before)
    after = read_nets(arguments.after)
    expected = {line.strip() for line in open(arguments.changed) if line.strip()}
    if not expected:
        sys.exit(f"def_net_changes: {arguments.changed} names no net")
    differ = {name for name in set(before) | set(after) if before.get(name) != after.get(name)}
    others = sorted(differ - expected)
    untouched = sorted(expected - differ)
    print(f"nets: {len(before)} before, {len(after)} after, {len(differ)} with other wires, "
          f"{len(expected)} cut or made by the change")
    print(f"nets: {len(others)} other nets moved by the router: {' '.join(others) if others else 'none'}")
    if untouched:
        print(f"nets: {len(untouched)} nets of the change with their old wires: {' '.join(untouched)}")


if __name__ == "__main__":
    main()
