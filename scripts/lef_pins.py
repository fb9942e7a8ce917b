#!/usr/bin/env python3
# Pins of an abstract against a release and a plan

import re
import sys
from functools import cmp_to_key

EDGES = ("left", "right", "top", "bottom")
ON_EDGE = 0.0005
OUTLINE_TOLERANCE = 0.001
SHOWN = 10


def read_lef(path):
    text = open(path).read()
    pins = {}
    for match in re.finditer(r'^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$', text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r'\s*LAYER\s+(\S+)', line)
            if found:
                layer = found.group(1)
            found = re.match(r'\s*RECT\s+([-\d.\s]+);', line)
            if found:
                shapes.append((layer, tuple(float(value) for value in found.group(1).split())))
        direction = re.search(r'DIRECTION\s+(\S+)', body)
        pins[name] = (direction.group(1) if direction else None, tuple(sorted(shapes)))
    size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;', text, re.M)
    origin = re.search(r'^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;', text, re.M)
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        sys.exit(f"pins: {path} has its origin at {origin.group(1)} {origin.group(2)}, not at 0 0")
    return pins, (float(size.group(1)), float(size.group(2))) if size else None


# A table holds the outline and one line a shape: pin, direction, layer, rectangle
def read_table(path):
    pins = {}
    size = None
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "SIZE" and len(fields) == 3:
            size = (float(fields[1]), float(fields[2]))
        elif len(fields) == 7:
            name, direction, layer = fields[:3]
            shape = (layer, tuple(float(value) for value in fields[3:]))
            entry = pins.setdefault(name, [direction, []])
            entry[1].append(shape)
        else:
            sys.exit(f"pins: {path} line {number} is neither SIZE nor a shape: {line.strip()}")
    return {name: (direction, tuple(sorted(shapes))) for name, (direction, shapes) in pins.items()}, size


def read_pins(path):
    return read_lef(path) if path.endswith(".lef") else read_table(path)


# A plan holds the outline, each edge's layer, pin pitch and track pitch, the
# pin groups of each edge in order, and the pins placed beside a neighbour
def read_plan(path):
    plan = {"outline": None, "edges": {}, "groups": [], "slots": []}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if fields[0] == "OUTLINE" and len(fields) == 3:
                plan["outline"] = (float(fields[1]), float(fields[2]))
            elif fields[0] == "EDGE" and len(fields) == 5 and fields[1] in EDGES:
                plan["edges"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
            elif fields[0] == "GROUP" and len(fields) >= 3 and fields[1] in EDGES:
                plan["groups"].append((fields[1], fields[2:]))
            elif fields[0] == "SLOT" and len(fields) == 4:
                plan["slots"].append((fields[1], fields[2], float(fields[3])))
            else:
                raise ValueError
        except ValueError:
            sys.exit(f"pins: {path} line {number} is not a plan line: {line.strip()}")
    if plan["outline"] is None or not plan["groups"]:
        sys.exit(f"pins: {path} gives no OUTLINE or no GROUP")
    for edge, _ in plan["groups"]:
        if edge not in plan["edges"]:
            sys.exit(f"pins: {path} has a group on the {edge} edge but no EDGE line for it")
    return plan


# Tcl's lsort -dictionary, which the floorplan sorts each group with
def dictionary_compare(left, right):
    digits = "0123456789"
    i = j = 0
    secondary = 0
    diff = 0
    while True:
        if i < len(left) and j < len(right) and left[i] in digits and right[j] in digits:
            zeros = 0
            while right[j] == "0" and j + 1 < len(right) and right[j + 1] in digits:
                j += 1
                zeros -= 1
            while left[i] == "0" and i + 1 < len(left) and left[i + 1] in digits:
                i += 1
                zeros += 1
            if secondary == 0:
                secondary = zeros
            diff = 0
            while True:
                if diff == 0:
                    diff = ord(left[i]) - ord(right[j])
                i += 1
                j += 1
                right_digit = j < len(right) and right[j] in digits
                left_digit = i < len(left) and left[i] in digits
                if not right_digit:
                    if left_digit:
                        return 1
                    if diff:
                        return diff
                    break
                if not left_digit:
                    return -1
            continue
        if i >= len(left) or j >= len(right):
            diff = (ord(left[i]) if i < len(left) else 0) - (ord(right[j]) if j < len(right) else 0)
            break
        a, b = left[i], right[j]
        i += 1
        j += 1
        diff = ord(a.lower()) - ord(b.lower())
        if diff:
            return diff
        if secondary == 0:
            if a.isupper() and b.islower():
                secondary = -1
            elif b.isupper() and a.islower():
                secondary = 1
    return diff or secondary


# Tcl's string match for * and ?, the only wildcards the groups use
def matches(pattern, name):
    expression = "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern)
    return re.fullmatch(expression, name) is not None


# Find the edges that a pin's shapes touch
def pin_edges(shapes, size):
    width, height = size
    edges = set()
    for _, (x1, y1, x2, y2) in shapes:
        if min(x1, x2) <= ON_EDGE:
            edges.add("left")
        if max(x1, x2) >= width - ON_EDGE:
            edges.add("right")
        if min(y1, y2) <= ON_EDGE:
            edges.add("bottom")
        if max(y1, y2) >= height - ON_EDGE:
            edges.add("top")
    return "+".join(edge for edge in EDGES if edge in edges) or "inside"


def pin_layers(shapes):
    return "+".join(sorted({layer for layer, _ in shapes}))


# Centre of a pin's shapes along its edge
def along(shapes, edge):
    if edge in ("left", "right"):
        low = min(min(y1, y2) for _, (x1, y1, x2, y2) in shapes)
        high = max(max(y1, y2) for _, (x1, y1, x2, y2) in shapes)
    else:
        low = min(min(x1, x2) for _, (x1, y1, x2, y2) in shapes)
        high = max(max(x1, x2) for _, (x1, y1, x2, y2) in shapes)
    return (low + high) / 2


# Pin names of each edge in the floorplan's order: north to south on the
# sides, west to east on the ends
def edge_sequences(pins, size):
    sequences = {}
    for name, (_, shapes) in pins.items():
        edge = pin_edges(shapes, size)
        if edge in EDGES:
            sequences.setdefault(edge, []).append((along(shapes, edge), name))
    ordered = {}
    for edge, entries in sequences.items():
        sign = -1 if edge in ("left", "right") else 1
        ordered[edge] = [name for _, name in sorted(entries, key=lambda entry: (sign * entry[0], entry[1]))]
    return ordered


# Expected edge, layer and position of every planned pin
def planned_positions(plan, names, size):
    expected = {}
    for edge, (layer, pitch, _) in plan["edges"].items():
        order = []
        for group_edge, patterns in plan["groups"]:
            if group_edge != edge:
                continue
            group = {name for name in names if any(matches(pattern, name) for pattern in patterns)}
            order += sorted(group, key=cmp_to_key(dictionary_compare))
        if not order:
            continue
        upright = edge in ("left", "right")
        centre = (size[1] if upright else size[0]) / 2
        span = pitch * (len(order) - 1)
        for index, name in enumerate(order):
            if name in expected:
                sys.exit(f"pins: {name} falls in two groups of the plan")
            position = centre + span / 2 - index * pitch if upright else centre - span / 2 + index * pitch
            expected[name] = (edge, layer, position)
    for name, neighbour, offset in plan["slots"]:
        if neighbour not in expected:
            sys.exit(f"pins: the slot of {name} names {neighbour}, which no group places")
        edge, layer, position = expected[neighbour]
        expected[name] = (edge, layer, position + offset)
    return expected


def verdict(passed, text):
    print(f"{'PASS' if passed else 'FAIL'}  {text}")
    return passed


def show(lines):
    for line in lines[:SHOWN]:
        print(f"      {line}")
    if len(lines) > SHOWN:
        print(f"      and {len(lines) - SHOWN} more")


arguments = sys.argv[1:]

# Write a table of an abstract
if len(arguments) == 3 and arguments[0] == "--write":
    pins, size = read_lef(arguments[2])
    if not pins or size is None:
        sys.exit(f"pins: {arguments[2]} has no pins or no SIZE")
    with open(arguments[1], "w") as table:
        table.write(f"# Pins of {arguments[2].split('/')[-1]}, written by scripts/lef_pins.py --write\n")
        table.write(f"SIZE {size[0]} {size[1]}\n")
        for name in sorted(pins):
            direction, shapes = pins[name]
            for layer, rectangle in shapes:
                table.write(f"{name} {direction} {layer} {' '.join(str(value) for value in rectangle)}\n")
    print(f"pins: wrote {len(pins)} pins of {arguments[2]} to {arguments[1]}")
    sys.exit(0)

# With --same-shapes every pin must keep the reference's shapes and the
# abstract the reference's outline, as when only the base layers change
same_shapes = bool(arguments) and arguments[0] == "--same-shapes"
if same_shapes:
    arguments = arguments[1:]
if len(arguments) != 3:
    sys.exit("usage: lef_pins.py [--same-shapes] REFERENCE PLAN ABSTRACT.lef, or lef_pins.py --write TABLE "
             "ABSTRACT.lef (a reference is an abstract or a table)")
reference_path, plan_path, abstract_path = arguments

# Read the reference, the plan and the abstract
reference, reference_size = read_pins(reference_path)
plan = read_plan(plan_path)
new, new_size = read_lef(abstract_path)
level = re.search(r'^\s*MACRO\s+(\S+)', open(abstract_path).read(), re.M)
level = level.group(1) if level else abstract_path
print(f"pins: {level}: {len(reference)} pins in {reference_path}, {len(new)} in {abstract_path}")
if not reference or not new or reference_size is None or new_size is None:
    sys.exit(f"pins: {level}: no pins or no outline in the reference or the abstract")
results = []

# Compare the pin names and directions
missing = sorted(set(reference) - set(new))
added = sorted(set(new) - set(reference))
common = sorted(set(reference) & set(new))
turned = [name for name in common if reference[name][0] != new[name][0]]
print(f"pins: {len(missing)} missing, {len(added)} added, {len(turned)} with another direction")
show([f"{name}: missing" for name in missing] + [f"{name}: added" for name in added]
     + [f"{name}: {reference[name][0]} became {new[name][0]}" for name in turned])
results.append(verdict(not (missing or added or turned),
                       f"{level}: pin names and directions, {len(common)} pins in both"))

# Compare the layer of every pin
moved_layer = [name for name in common if pin_layers(reference[name][1]) != pin_layers(new[name][1])]
show([f"{name}: {pin_layers(reference[name][1])} became {pin_layers(new[name][1])}" for name in moved_layer])
results.append(verdict(not moved_layer, f"{level}: layers, {len(moved_layer)} of {len(common)} pins changed"))

# Compare the edge of every pin, each against its own outline
reference_edge = {name: pin_edges(reference[name][1], reference_size) for name in common}
new_edge = {name: pin_edges(new[name][1], new_size) for name in common}
counts = {}
for name in common:
    counts[new_edge[name]] = counts.get(new_edge[name], 0) + 1
print(f"pins: edges in {level}'s abstract: "
      + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))
moved_edge = [name for name in common if reference_edge[name] != new_edge[name]]
show([f"{name}: {reference_edge[name]} edge became {new_edge[name]}" for name in moved_edge])
results.append(verdict(not moved_edge, f"{level}: edges, {len(moved_edge)} of {len(common)} pins changed"))

# Compare the order along each edge
# Only pins that stay on the same edge take part, so that a pin moved to
# another edge is a miss of the edge check alone.
kept = {name for name in common if reference_edge[name] == new_edge[name]}
reference_sequences = edge_sequences({name: reference[name] for name in kept}, reference_size)
new_sequences = edge_sequences({name: new[name] for name in kept}, new_size)
misordered = []
for edge in EDGES:
    before, after = reference_sequences.get(edge, []), new_sequences.get(edge, [])
    if not before:
        continue
    first = next((index for index, (a, b) in enumerate(zip(before, after)) if a != b), None)
    if first is None:
        print(f"pins: {edge} edge, {len(after)} pins in the same order")
        continue
    if first + 1 < len(after) and after[first] == before[first + 1] and after[first + 1] == before[first]:
        misordered.append(f"{edge} edge: {before[first]} and {before[first + 1]} swapped, "
                          f"at places {first + 1} and {first + 2}")
    else:
        misordered.append(f"{edge} edge: place {first + 1} holds {after[first]} instead of {before[first]}")
show(misordered)
results.append(verdict(not misordered,
                       f"{level}: order along the edges, {len(misordered)} of {len(reference_sequences)} edges differ"))

# Compare every pin's shapes and the outline with the reference's
if same_shapes:
    def rounded(shapes):
        return tuple((layer, tuple(round(value, 4) for value in rectangle)) for layer, rectangle in shapes)
    reshaped = [name for name in common if rounded(reference[name][1]) != rounded(new[name][1])]
    show([f"{name}: {reference[name][1]} became {new[name][1]}" for name in reshaped])
    results.append(verdict(not reshaped, f"{level}: shapes, {len(reshaped)} of {len(common)} pins differ from the reference"))
    same_size = all(abs(a - b) <= OUTLINE_TOLERANCE for a, b in zip(reference_size, new_size))
    results.append(verdict(same_size, f"{level}: outline {new_size[0]:.3f} x {new_size[1]:.3f} um, "
                                      f"reference {reference_size[0]:.3f} x {reference_size[1]:.3f}"))

# Compare every pin with its planned edge, layer and position
# The floorplan snaps each pin to a track of its layer, so a pin may lie up to
# half a track from the planned point; the LEF's 1 nm grid adds nothing,
# since the tracks lie on it.
expected = planned_positions(plan, new, new_size)
unplanned = sorted(name for name in new
                   if name not in expected and pin_edges(new[name][1], new_size) in EDGES)
misplaced = []
largest = (0.0, None)
for name in sorted(expected, key=cmp_to_key(dictionary_compare)):
    edge, layer, position = expected[name]
    tolerance = plan["edges"][edge][2] / 2
    if name not in new:
        misplaced.append(f"{name}: planned on the {edge} edge, not in the abstract")
        continue
    shapes = new[name][1]
    found_edge, found_layer = pin_edges(shapes, new_size), pin_layers(shapes)
    if found_edge != edge or found_layer != layer:
        where = "inside" if found_edge == "inside" else f"at the {found_edge} edge"
        misplaced.append(f"{name}: planned on {layer} at the {edge} edge, found on {found_layer} {where}")
        continue
    deviation = round(along(shapes, edge) - position, 6)
    if abs(deviation) > abs(largest[0]):
        largest = (deviation, name)
    if abs(deviation) > tolerance + 1e-6:
        misplaced.append(f"{name}: at {along(shapes, edge):.3f}, planned {position:.3f} um along the {edge} edge "
                         f"({deviation:+.3f} um, at most {tolerance:.3f})")
misplaced += [f"{name}: on an edge, in no group of the plan" for name in unplanned]
for edge, (layer, pitch, track) in sorted(plan["edges"].items()):
    print(f"pins: {edge} edge planned on {layer}, {pitch:.3f} um apart, within {track / 2:.3f} um (half a track)")
print(f"pins: {len(expected)} pins planned, largest deviation {largest[0]:+.3f} um"
      + (f" ({largest[1]})" if largest[1] else ""))
show(misplaced)
results.append(verdict(not misplaced,
                       f"{level}: positions against the plan, {len(misplaced)} of {len(expected)} pins off"))

# Compare the outline with the plan's
width, height = plan["outline"]
print(f"pins: {level}: SIZE {new_size[0]:.3f} BY {new_size[1]:.3f}, planned {width:.3f} x {height:.3f} um")
outline_kept = all(abs(found - planned) <= OUTLINE_TOLERANCE + 1e-9 for found, planned in zip(new_size, plan["outline"]))
results.append(verdict(outline_kept,
                       f"{level}: outline {new_size[0]:.3f} x {new_size[1]:.3f} um, planned {width:.3f} x {height:.3f}"))

missed = results.count(False)
verdict(not missed, f"{level}: {len(results) - missed} of {len(results)} pin checks passed")
sys.exit(1 if missed else 0)
