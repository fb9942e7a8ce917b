#!/usr/bin/env python3
"""Largest power consumers by unit and group"""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict, deque

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["clock network", "registers", "combinational", "memories"]
MEMORY = "fakeregfile_64x64"
SLICE = "mxu_slice"
MEMORY_ESTIMATE_MW = 2.0

PE = r"^g_row\[\d+\]\.g_column\[\d+\]\.u_pe\."
UNITS = {
    "mxu_slice": [
        ("bank clock gates", PE + r"(.*\.)?u_gate\."),
        ("PE accumulator banks", PE + r"g_bank\["),
        ("PE multipliers", PE + r"product\b"),
        ("PE operand copies", PE + r"copy_[ab]\b"),
        ("PE bank select", PE + r"(update_\w+|copy_bank|copy_valid|copy_mul)\b"),
        ("memory clock gates", r"^g_memory\[\d+\]\.u_memory\.u_(read|write)_gate\."),
        ("memories", r"^g_memory\[\d+\]\.u_memory\.u_macro"),
        ("spill and fill", r"^(u_swap\.|swap_\w+_q\b)"),
        ("drain", r"^(drain_|g_drain\[)"),
        ("operand inputs", r"^op_\w+_q\b"),
        ("clock tree", r"^(clkbuf|clkload|memory_clock)"),
        ("scan", r"^scan_"),
        ("spare cells", r"^spare_c\d+_"),
    ],
    "mxu_top": [
        ("command ports", r"^g_port\["),
        ("operand slots", r"^u_slots\."),
        ("spine", r"^u_spine\."),
        ("drain", r"^u_drain\."),
        ("landing", r"^u_landing\."),
        ("ring", r"^u_ring\."),
        ("scheduler", r"^u_sched\."),
        ("reset", r"^(u_reset_sync\.|slice_rst_n\b|(centre|north|south)_rst_n\b)"),
        ("clock tree", r"^(clkbuf|clkload|htree)"),
        ("scan", r"^scan_"),
        ("spare cells", r"^spare_c\d+_"),
    ],
}
UNNAMED = re.compile(r"^(_\d+_|(rebuffer|hold|wire|load_slew|max_length|input|output|split|remap)\d+)$")
UNATTRIBUTED = "unattributed"

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCK_PINS = {"CLK", "rclk", "wclk", "clk"}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|TIEHI|TIELO)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|INV|CKINV)")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|htree)")
PIN = re.compile(r"\.(\w+)\s*\(")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(\[\d+\])?|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|,|\{|\}")


def fail(message):
    sys.exit(f"power: {message}")


def master_of(cell):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)


def read_table(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path} line 1: header is not {' '.join(COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path} line {number}: {len(fields)} columns, expected {len(COLUMNS)}: {line!r}")
        instance, cell = fields[:2]
        if not instance or not cell:
            fail(f"{path} line {number}: no instance or cell: {line!r}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path} line {number}: power is not a number: {line!r}")
        if not all(math.isfinite(value) for value in values):
            fail(f"{path} line {number}: power is not finite: {line!r}")
        internal, switching, leakage, total = values
        if abs(internal + switching + leakage - total) > 1e-5 * abs(total) + 1e-15:
            fail(f"{path} line {number}: total_w is not the sum of its parts: {line!r}")
        if instance in rows:
            fail(f"{path} line {number}: instance {instance} listed twice")
        rows[instance] = (cell, total, number)
    return rows


# Split the connection list of one instance into pins and nets
def read_connections(text):
    connections = []
    position = 0
    while True:
        start = PIN.search(text, position)
        if not start:
            break
        end = start.end()
        while end < len(text) and text[end] != ")":
            if text[end] == "\\":
                while end < len(text) and not text[end].isspace():
                    end += 1
            else:
                end += 1
        if end >= len(text):
            return None
        connections.append((start.group(1), text[start.end():end]))
        position = end + 1
    return connections


def net_tokens(text, vectors):
    tokens = []
    for match in NET.finditer(text):
        token = match.group(0)
        if token in ",{}" or "'" in token:
            continue
        if token.startswith("\\"):
            tokens.append(token[1:])
        elif token in vectors:
            tokens.extend(f"{token}[{bit}]" for bit in vectors[token])
        else:
            tokens.append(token)
    return tokens


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, expected one flat module")
    body = text[text.index("module"):]
    statements = body.split(";")
    if not statements[-1].strip().startswith("endmodule"):
        fail(f"{path} does not end its module with endmodule")

    # Collect declarations and instances
    vectors = {}
    ports = {}
    instances = {}
    aliases = []
    for statement in statements[1:-1]:
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            found = re.match(r"\s*(\[(\d+):(\d+)\])?\s*(\\\S+|[\w$]+)\s*$", words[1])
            if not found:
                fail(f"{path}: cannot read declaration {statement.strip()!r}")
            name = found.group(4).lstrip("\\")
            bits = [None]
            if found.group(1):
                high, low = int(found.group(2)), int(found.group(3))
                bits = list(range(min(high, low), max(high, low) + 1))
                vectors[name] = bits
            if words[0] != "wire":
                for bit in bits:
                    ports[name if bit is None else f"{name}[{bit}]"] = words[0]
            continue
        if words[0] == "assign":
            found = re.match(r"\s*(.+?)\s*=\s*(.+?)\s*$", words[1], re.S)
            if not found:
                fail(f"{path}: cannot read {statement.strip()!r}")
            aliases.append((found.group(1), found.group(2)))
            continue
        found = re.match(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        connections = read_connections(found.group(3)) if found else None
        if connections is None:
            fail(f"{path}: cannot read statement {statement.strip()[:120]!r}")
        name = found.group(2).lstrip("\\")
        if name in instances:
            fail(f"{path}: instance {name} appears twice")
        instances[name] = (found.group(1), connections)

    # Merge nets joined by assignments
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        left_nets, right_nets = net_tokens(left, vectors), net_tokens(right, vectors)
        if len(left_nets) != len(right_nets):
            fail(f"{path}: cannot follow assign {left} = {right}")
        for a, b in zip(left_nets, right_nets):
            parent[root(a)] = root(b)
    pins = {name: [(pin, [root(net) for net in net_tokens(nets, vectors)]) for pin, nets in connections]
            for name, (cell, connections) in instances.items()}
    return instances, pins, {root(net): direction for net, direction in ports.items()}


class Netlist:
    def __init__(self, path):
        instances, pins, ports = read_netlist(path)
        self.masters = {name: master_of(cell) for name, (cell, _) in instances.items()}
        self.ports = ports
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)

        # Give standard cell pins their direction by name
        macro_pins = []
        for name, connections in pins.items():
            standard = self.masters[name] not in (MEMORY, SLICE)
            for pin, nets in connections:
                for net in nets:
                    if not standard:
                        macro_pins.append((name, pin, net))
                    elif pin in OUTPUT_PINS:
                        self.outputs[name].append(net)
                        self.drivers[net].append((name, pin))
                    else:
                        self.inputs[name].append((pin, net))
                        self.loads[net].append((name, pin))

        # Take a macro pin as the driver of a net that nothing else drives
        # The script reads no macro views, so a macro output is known only by its net.
        for name, pin, net in macro_pins:
            if self.drivers.get(net) or self.ports.get(net) == "input":
                self.inputs[name].append((pin, net))
                self.loads[net].append((name, pin))
            else:
                self.outputs[name].append(net)
                self.drivers[net].append((name, pin))

    # Find the buffers and inverters that carry a clock
    def clock_cells(self):
        nets = set()
        for name, connections in self.inputs.items():
            master = self.masters[name]
            for pin, net in connections:
                if pin in CLOCK_PINS and (master in (MEMORY, SLICE) or pin == "CLK"):
                    nets.add(net)
                elif CLOCK_NAME.match(name):
                    nets.add(net)
        found = set()
        queue = deque(nets)
        while queue:
            net = queue.popleft()
            for driver, _ in self.drivers.get(net, []):
                master = self.masters[driver]
                if driver in found or not (BUFFER.match(master) or master.startswith("ICG")):
                    continue
                found.add(driver)
                for pin, source in self.inputs[driver]:
                    if pin in ("A", "CLK") and source not in nets:
                        nets.add(source)
                        queue.append(source)
        return found


def group_of(name, master, clock_cells):
    if master == MEMORY:
        return "memories"
    if master.startswith("ICG"):
        return "clock network"
    if REGISTER.match(master):
        return "registers"
    if CLOCK_NAME.match(name) or name in clock_cells:
        return "clock network"
    return "combinational"


def unit_by_name(name, patterns):
    for unit, pattern in patterns:
        if pattern.match(name):
            return unit
    return None


# Collect the first named cells reached from a cell, through unnamed ones
def reach(netlist, start, named, forward):
    seen = {start}
    found = set()
    queue = deque([start])
    while queue:
        name = queue.popleft()
        if forward:
            neighbours = [load for net in netlist.outputs[name] for load, _ in netlist.loads.get(net, [])]
        else:
            neighbours = [driver for _, net in netlist.inputs[name] for driver, _ in netlist.drivers.get(net, [])]
        for neighbour in neighbours:
            if neighbour in seen:
                continue
            seen.add(neighbour)
            if neighbour in named:
                found.add(neighbour)
            elif netlist.masters[neighbour] != SLICE:
                queue.append(neighbour)
    return found


def majority(units, order):
    counts = Counter(units)
    best = max(counts.values())
    return next(unit for unit in order if counts.get(unit) == best)


def fixed(value, width):
    return f"{value * 1e3:>{width}.3f}"


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=sorted(UNITS))
parser.add_argument("--table", required=True, help="per-instance power table of sign-off")
parser.add_argument("--netlist", required=True, help="routed netlist of the same level")
parser.add_argument("--count", type=int, default=20)
args = parser.parse_args()
patterns = [(unit, re.compile(pattern)) for unit, pattern in UNITS[args.level]]
order = [unit for unit, _ in patterns] + [UNATTRIBUTED]

# Read the table and the netlist
print(f"power: reading {args.table}", file=sys.stderr)
rows = read_table(args.table)
print(f"power: {len(rows)} instances; reading {args.netlist}", file=sys.stderr)
netlist = Netlist(args.netlist)
print(f"power: {len(netlist.masters)} instances in the netlist", file=sys.stderr)

# Match the table against the netlist
# Only fill, tap, decap and tie cells at 0 W may be absent; the layouts leave out fill and tap cells.
absent = Counter()
for instance, (cell, total, number) in rows.items():
    if instance in netlist.masters:
        if netlist.masters[instance] != master_of(cell):
            fail(f"{args.table} line {number}: {instance} is {cell} in the table "
                 f"but {netlist.masters[instance]} in the netlist")
        continue
    kind = PHYSICAL.match(master_of(cell))
    if not kind or total != 0.0:
        fail(f"{args.table} line {number}: {instance} ({cell}, {total * 1e3:.6f} mW) is not in the netlist")
    absent[kind.group(1)] += 1
unlisted = [name for name in netlist.masters if name not in rows]
slices = {instance: row for instance, row in rows.items() if master_of(row[0]) == SLICE}
for instance, (cell, total, number) in slices.items():
    if total != 0.0:
        fail(f"{args.table} line {number}: {instance} draws {total * 1e3:.3f} mW; "
             f"this report takes the slices from the slice's own run and expects them at 0 W here")

# Give named cells their unit
print("power: finding the clock network", file=sys.stderr)
clock_cells = netlist.clock_cells()
cells = {instance: row for instance, row in rows.items() if instance in netlist.masters and instance not in slices}
named = {}
unknown = []
for instance in netlist.masters:
    unit = unit_by_name(instance, patterns)
    if unit:
        named[instance] = unit
    elif not UNNAMED.match(instance) and netlist.masters[instance] != SLICE:
        unknown.append(instance)

# Attribute unnamed cells through the netlist
traced = [instance for instance in cells if instance not in named]
print(f"power: tracing {len(traced)} cells without a unit in their name", file=sys.stderr)
units = dict(named)
ways = {}
for instance in traced:
    way = "forward"
    found = reach(netlist, instance, named, True)
    if not found:
        way = "backward"
        found = reach(netlist, instance, named, False)
    if found:
        units[instance] = majority([named[name] for name in found], order)
        ways[instance] = way
    else:
        units[instance] = UNATTRIBUTED
        ways[instance] = UNATTRIBUTED

# Sum by unit and group
power = defaultdict(float)
count = Counter()
for instance, (cell, total, _) in cells.items():
    key = (units[instance], group_of(instance, master_of(cell), clock_cells))
    power[key] += total
    count[key] += 1
table_total = math.fsum(total for _, total, _ in rows.values())
unit_totals = {unit: math.fsum(value for (name, _), value in power.items() if name == unit) for unit in order}
group_totals = {group: math.fsum(value for (_, name), value in power.items() if name == group) for group in GROUPS}

# Check the units against the table
if table_total <= 0.0:
    fail(f"{args.table} totals {table_total} W; no shares can be given")
units_sum = math.fsum(unit_totals.values())
if abs(units_sum - table_total) > 1e-3 * table_total:
    fail(f"units total {units_sum * 1e3:.3f} mW against the table's {table_total * 1e3:.3f} mW")

# Print the header
memories = sum(1 for cell, _, _ in rows.values() if master_of(cell) == MEMORY)
print(f"Largest power consumers of {args.level}, workload at TT, mW")
print(f"table:   {args.table}, {len(rows)} instances")
print(f"netlist: {args.netlist}, {len(netlist.masters)} instances")
print("Only the table's figures are counted:")
if memories:
    print(f"  sign-off adds a fixed {MEMORY_ESTIMATE_MW:.0f} mW per memory ({memories} here), which is not in the table")
if slices:
    print(f"  {', '.join(sorted(slices))} stand in the table at 0 W; their power comes from the slice's own run")
if absent:
    print("  not in the netlist, at 0 W: " + ", ".join(f"{n} {kind}" for kind, n in sorted(absent.items())))
if unlisted:
    print(f"  in the netlist but not in the table: {len(unlisted)} instances, e.g. {', '.join(sorted(unlisted)[:3])}")
print()

# Print the largest consumers
width = 24
print(f"{'':<4}{'unit':<{width}}{'group':<16}{'cells':>7}{'mW':>10}{'share':>8}")
ranked = sorted(power.items(), key=lambda item: (-item[1], order.index(item[0][0]), GROUPS.index(item[0][1])))
for rank, ((unit, group), value) in enumerate(ranked[:args.count], 1):
    print(f"{rank:>3} {unit:<{width}}{group:<16}{count[(unit, group)]:>7}{fixed(value, 10)}"
          f"{100 * value / table_total:>7.1f}%")
print()

# Print each unit split by group
print(f"{'unit':<{width}}{'cells':>7}{'total':>10}" + "".join(f"{group:>15}" for group in GROUPS))
empty = []
for unit in order:
    cells_of_unit = sum(count[(unit, group)] for group in GROUPS)
    if not cells_of_unit:
        empty.append(unit)
        continue
    split = "".join(fixed(power[(unit, group)], 15) if count[(unit, group)] else f"{'-':>15}" for group in GROUPS)
    print(f"{unit:<{width}}{cells_of_unit:>7}{fixed(unit_totals[unit], 10)}{split}")
group_cells = {group: sum(n for (_, name), n in count.items() if name == group) for group in GROUPS}
print(f"{'table':<{width}}{len(cells):>7}{fixed(table_total, 10)}"
      + "".join(fixed(group_totals[group], 15) if group_cells[group] else f"{'-':>15}" for group in GROUPS))
empty = [unit for unit in empty if unit != UNATTRIBUTED]
if empty:
    print(f"units with no cells: {', '.join(empty)}")
print()

# Print the totals and the attribution
print(f"table total {table_total * 1e3:.3f} mW: "
      + ", ".join(f"{group} {group_totals[group] * 1e3:.3f}" if group_cells[group] else f"{group} no cells"
                  for group in GROUPS))
for way in ("forward", "backward"):
    names = [instance for instance in traced if ways[instance] == way]
    print(f"attributed through the netlist, {way}: {len(names)} cells, "
          f"{math.fsum(cells[name][1] for name in names) * 1e3:.3f} mW")
names = [instance for instance in traced if ways[instance] == UNATTRIBUTED]
print(f"unattributed: {len(names)} cells, {math.fsum(cells[name][1] for name in names) * 1e3:.3f} mW")
if unknown:
    print(f"names matching no unit and no synthesis or repair pattern: {len(unknown)}, "
          f"e.g. {', '.join(sorted(unknown)[:3])}")
print(f"power: {args.level} done", file=sys.stderr)
