#!/usr/bin/env python3
# Pins of two abstracts

import re
import sys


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

if len(arguments) != 2:
    sys.exit("usage: lef_pins.py REFERENCE NEW.lef, or lef_pins.py --write TABLE ABSTRACT.lef (a reference is an abstract or a table)")
(reference, reference_size), (new, new_size) = (read_pins(path) for path in arguments)
print(f"pins: {len(reference)} in {arguments[0]}, {len(new)} in {arguments[1]}")
if not reference or not new:
    sys.exit("pins: an abstract without pins")

# Compare every pin by direction, layer and shape
missing = sorted(set(reference) - set(new))
added = sorted(set(new) - set(reference))
changed = sorted(name for name in set(reference) & set(new) if reference[name] != new[name])
print(f"pins: {len(missing)} missing, {len(added)} added, {len(changed)} with another direction, layer or shape")
for name in missing[:10]:
    print(f"FAIL  {name}: missing")
for name in added[:10]:
    print(f"FAIL  {name}: added")
for name in changed[:10]:
    print(f"FAIL  {name}: {reference[name]} became {new[name]}")

# Compare the outlines where both give one
outline_differs = reference_size is not None and new_size is not None and reference_size != new_size
if outline_differs:
    print(f"FAIL  outline {reference_size[0]} x {reference_size[1]} became {new_size[0]} x {new_size[1]}")
if missing or added or changed or outline_differs:
    sys.exit(1)
print(f"PASS  all {len(reference)} pins stand at the same place, on the same layer, with the same shape")
if reference_size is not None and new_size is not None:
    print(f"PASS  outline {new_size[0]} x {new_size[1]} um")
