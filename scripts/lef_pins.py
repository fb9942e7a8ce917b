#!/usr/bin/env python3
# Pins of two abstracts

import re
import sys


def read_pins(path):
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
    return pins


if len(sys.argv) != 3:
    sys.exit("usage: lef_pins.py REFERENCE.lef NEW.lef")
reference, new = (read_pins(path) for path in sys.argv[1:])
print(f"pins: {len(reference)} in {sys.argv[1]}, {len(new)} in {sys.argv[2]}")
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
if missing or added or changed:
    sys.exit(1)
print(f"PASS  all {len(reference)} pins stand at the same place, on the same layer, with the same shape")
