#!/usr/bin/env python3
# Congestion map of the first global route at its peak

import argparse
import collections
import re
import sys

VERTICAL = ("M3", "M5", "M7")
HORIZONTAL = ("M2", "M4", "M6")
ANONYMOUS = re.compile(r"^_\d+_$|^(rebuffer|split|wire|hold|net)\d+")
PASSING = re.compile(r"^(BUF|INV|HB)")


def fail(message):
    print(f"map: error: {message}", file=sys.stderr)
    sys.exit(1)


# Read the gcell table
def read_map(path):
    usage = {}
    gcell = dbu = None
    with open(path) as file:
        first = file.readline()
        found = re.match(r"# gcell (\d+) dbu, (\d+) dbu per um", first)
        if not found:
            fail(f"{path}: no gcell line")
        gcell, dbu = int(found.group(1)), int(found.group(2))
        if file.readline().split() != ["layer", "x", "y", "capacity", "usage"]:
            fail(f"{path}: no header")
        for number, line in enumerate(file, 3):
            fields = line.split("\t")
            if len(fields) != 5:
                fail(f"{path}: line {number}: {len(fields)} fields")
            usage[(fields[0], int(fields[1]), int(fields[2]))] = (float(fields[3]), float(fields[4]))
    if not usage:
        fail(f"{path}: no gcells")
    return usage, gcell / dbu, dbu


# Usage in percent of the capacity of some layers over a square
def percent(usage, layers, size, x, y, step):
    capacity = used = 0.0
    for layer in layers:
        for i in range(int(x / size), int((x + step) / size)):
            for j in range(int(y / size), int((y + step) / size)):
                cap, use = usage.get((layer, i, j), (0.0, 0.0))
                capacity += cap
                used += use
    return 100.0 * used / capacity if capacity else 0.0


# Read the nets of the layout and where their cells stand
def read_def(path):
    text = open(path).read()
    try:
        components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        nets = text[text.index("\nNETS"):text.index("END NETS")]
    except ValueError:
        fail(f"{path}: no COMPONENTS or NETS section")
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", components, re.M))
    connections = {}
    by_instance = collections.defaultdict(list)
    for block in nets.split("\n    - ")[1:]:
        name = block.split()[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", block)
        connections[name] = pins
        for instance, pin in pins:
            by_instance[instance].append(name)
    return masters, connections, by_instance


# Name a net by the registers, ports and blocks it joins, through buffers
def endpoints(net, masters, connections, by_instance, seen, depth=0):
    found = set()
    if net in seen or depth > 8:
        return found
    seen.add(net)
    for instance, pin in connections.get(net, []):
        plain = instance.replace("\\", "")
        if instance == "PIN":
            found.add("pin " + re.sub(r"\[\d+\]", "", pin))
        elif plain.startswith("u_slice"):
            found.add(re.sub(r"\d", "N", plain) + " " + re.sub(r"\[\d+\]", "", pin))
        elif not ANONYMOUS.match(plain):
            unit = re.sub(r"\[\d+\]", "[]", plain.split("$")[0])
            found.add(re.sub(r"(\.[a-z_]+)\[\]$", r"\1", unit))
        elif PASSING.match(masters.get(instance, "")):
            for other in by_instance[instance]:
                found |= endpoints(other, masters, connections, by_instance, seen, depth + 1)
        else:
            found.add("gate " + masters.get(instance, "?").split("_")[0])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--cut", nargs=3, type=float, required=True, metavar=("Y", "X0", "X1"))
    parser.add_argument("--step", type=float, default=2.28)
    args = parser.parse_args()

    usage, size, dbu = read_map(args.map)
    x0, y0, x1, y1 = args.window
    step = args.step
    columns = [x0 + k * step for k in range(int((x1 - x0) / step))]
    print(f"First global route, usage in percent of the capacity in {step} um squares")
    for title, layers in (("Vertical layers M3, M5, M7", VERTICAL), ("Horizontal layers M2, M4, M6", HORIZONTAL)):
        print(f"\n{title}, rows by y (um), columns by x (um)")
        y = y1 - step
        while y >= y0:
            print(f"{y:6.1f} " + " ".join(f"{percent(usage, layers, size, x, y, step):3.0f}" for x in columns))
            y -= step
        print("       " + " ".join(f"{x:3.0f}" for x in columns))

    # Nets whose vertical routes cross the cut
    cut_y, cut_x0, cut_x1 = (round(value * dbu) for value in args.cut)
    crossing = set()
    net = None
    with open(args.guides) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                net = fields[0]
            elif len(fields) == 5 and fields[4] in VERTICAL:
                gx0, gy0, gx1, gy1 = map(int, fields[:4])
                if gy0 < cut_y < gy1 and gx0 < cut_x1 and gx1 > cut_x0:
                    crossing.add(net)
    if not crossing:
        fail("no net crosses the cut")
    masters, connections, by_instance = read_def(args.layout)
    missing = [name for name in crossing if name not in connections]
    if missing:
        fail(f"{len(missing)} crossing nets not in {args.layout}, such as {missing[0]}")
    groups = collections.Counter()
    for name in crossing:
        groups[" + ".join(sorted(endpoints(name, masters, connections, by_instance, set())))] += 1
    print(f"\n{len(crossing)} nets cross y = {args.cut[0]} um between x = {args.cut[1]} and {args.cut[2]} um "
          "on vertical layers, by what they join:")
    for joined, count in groups.most_common(12):
        print(f"{count:5d}  {joined[:110]}")
    print(f"{len(crossing) - sum(count for _, count in groups.most_common(12)):5d}  others")


if __name__ == "__main__":
    main()
