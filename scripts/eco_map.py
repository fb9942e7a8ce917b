#!/usr/bin/env python3
# Mapped patch of a metal-only ECO, checked by random simulation

import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import defaultdict

WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1


def log(message):
    print(f"eco_map: {message}", flush=True)


# Liberty
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


BRACE = re.compile(r"[{}]")


def group_body(text, start):
    depth = 0
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[start + 1:match.start()], match.start()
    raise ValueError("unbalanced braces in Liberty")


def read_liberty(paths):
    cells = {}
    cell_pattern = re.compile(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{")
    pin_pattern = re.compile(r"\bpin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{")
    type_pattern = re.compile(r"\btype\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{")
    bus_pattern = re.compile(r"\bbus\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{")
    for path in paths:
        text = read_text(path)
        types = {}
        for match in type_pattern.finditer(text):
            body, _ = group_body(text, match.end() - 1)
            bits = [re.search(rf"\b{key}\s*:\s*(\d+)", body) for key in ("bit_from", "bit_to")]
            if all(bits):
                types[match.group(1)] = tuple(int(bit.group(1)) for bit in bits)
        position = 0
        while True:
            match = cell_pattern.search(text, position)
            if not match:
                break
            body, end = group_body(text, match.end() - 1)
            position = end
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)) \
                or "clock_gating_integrated_cell" in body
            pins = {}
            pin_position = 0
            while True:
                pin_match = pin_pattern.search(body, pin_position)
                if not pin_match:
                    break
                pin_body, pin_end = group_body(body, pin_match.end() - 1)
                pin_position = pin_end
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                clock = re.search(r"\bclock\s*:\s*\"?true", pin_body)
                pins[pin_match.group(1)] = {
                    "direction": direction.group(1) if direction else "input",
                    "function": function.group(1) if function else None,
                    "clock": bool(clock),
                }

            # Bits of a bus that declares no pin of its own
            for bus_match in bus_pattern.finditer(body):
                bus = bus_match.group(1)
                if any(pin.startswith(bus + "[") for pin in pins):
                    continue
                bus_body, _ = group_body(body, bus_match.end() - 1)
                bus_type = re.search(r"\bbus_type\s*:\s*\"?(\w+)", bus_body)
                if not bus_type or bus_type.group(1) not in types:
                    raise ValueError(f"{path}: no bus type for {match.group(1)}/{bus}")
                first, last = types[bus_type.group(1)]
                if first < last:
                    raise ValueError(f"{path}: {match.group(1)}/{bus} counts up, which is not handled")
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", bus_body)
                for bit in range(last, first + 1):
                    pins[f"{bus}[{bit}]"] = {
                        "direction": direction.group(1) if direction else "input",
                        "function": None,
                        "clock": False,
                    }
            cells[match.group(1)] = {"sequential": sequential, "pins": pins}
    return cells


# Liberty function to a Python expression over bit vectors
def function_expression(function):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!'*&+|^]|\s+|[01]", function)
    tokens = [token for token in tokens if not token.isspace()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            return f"(MASK ^ {parse_unary()})"
        token = take()
        if token == "(":
            inner = parse_or()
            take()
            result = inner
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(f"can't read function {function!r}")
    return eval(f"lambda v: {expression}", {"MASK": MASK})


# Structural Verilog
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxzXZ]+|\d+|\S")


def net_name(tokens, index):
    token = tokens[index]
    if token.startswith("\\"):
        return token[1:], index + 1
    if re.match(r"\d+'b[01]$", token):
        return "1'b" + token[-1], index + 1
    if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
        return f"{token}[{tokens[index + 2]}]", index + 4
    return token, index + 1


def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not start:
        raise ValueError(f"{path}: no module {top}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    statements = body.split(";")
    inputs, outputs, instances, assigns, ranges = [], [], {}, [], {}
    for statement in statements[1:]:
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        keyword = tokens[0]
        if keyword in ("input", "output", "inout", "wire"):
            bits = None
            index = 1
            if index < len(tokens) and tokens[index] == "[":
                high, low = int(tokens[index + 1]), int(tokens[index + 3])
                bits = range(min(high, low), max(high, low) + 1)
                index += 5
            names = [token for token in tokens[index:] if token != ","]
            for name in names:
                name = name[1:] if name.startswith("\\") else name
                if bits is not None:
                    ranges[name] = (high, low)
                expanded = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
                if keyword == "input":
                    inputs.extend(expanded)
                elif keyword == "output":
                    outputs.extend(expanded)
                elif keyword == "inout":
                    raise ValueError(f"{path}: inout {name} is not handled")
            continue
        if keyword == "assign":
            left, index = net_name(tokens, 1)
            if tokens[index] != "=":
                raise ValueError(f"{path}: can't read assign {statement.strip()}")
            right, index = net_name(tokens, index + 1)
            assigns.append((left, right))
            continue
        master = keyword
        name, index = net_name(tokens, 1)
        if tokens[index] != "(":
            raise ValueError(f"{path}: can't read statement {statement.strip()[:80]}")
        index += 1
        connections = {}
        while index < len(tokens) and tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != ".":
                raise ValueError(f"{path}: {name}: positional connections are not handled")
            pin = tokens[index + 1]
            index += 3
            if tokens[index] == ")":
                index += 1
                continue
            if tokens[index] == "{":
                nets = []
                index += 1
                while tokens[index] != "}":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    net, index = net_name(tokens, index)
                    nets.append(net)
                connections[pin] = nets
                index += 2
                continue
            net, index = net_name(tokens, index)
            connections[pin] = net
            index += 1
        instances[name] = (master, connections)
    return {"inputs": inputs, "outputs": outputs, "instances": instances, "assigns": assigns, "ranges": ranges}


# Bus pins to bits, most significant first
def expand_buses(netlist, cells, label):
    for name, (master, connections) in netlist["instances"].items():
        cell = cells.get(master)
        if cell is None:
            continue
        for pin in list(connections):
            if pin in cell["pins"]:
                continue
            width = 0
            while f"{pin}[{width}]" in cell["pins"]:
                width += 1
            if not width:
                raise ValueError(f"{label}: {master} has no pin {pin}")
            value = connections.pop(pin)
            if isinstance(value, str):
                if value not in netlist["ranges"]:
                    raise ValueError(f"{label}: {name}/{pin}: {value} is not a bus")
                high, low = netlist["ranges"][value]
                step = -1 if high >= low else 1
                value = [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            if len(value) != width:
                raise ValueError(f"{label}: {name}/{pin}: {len(value)} bits for a bus of {width}")
            for offset, net in enumerate(value):
                connections[f"{pin}[{width - 1 - offset}]"] = net


# Random simulation
def leaf_value(name, seed):
    generator = random.Random(f"{seed}:{name}")
    return generator.getrandbits(WIDTH)


class Design:
    def __init__(self, netlist, cells, seed, label):
        self.netlist = netlist
        self.cells = cells
        self.seed = seed
        self.label = label
        self.drivers = {}
        self.loads = defaultdict(list)
        self.values = {}
        self.sequential = set()
        self.macros = set()
        for name in [name for name, (_, connections) in netlist["instances"].items() if not connections]:
            del netlist["instances"][name]
        expand_buses(netlist, cells, label)
        for name, (master, connections) in netlist["instances"].items():
            cell = cells.get(master)
            if cell is None:
                raise ValueError(f"{label}: no Liberty view of {master} ({name})")
            if cell["sequential"]:
                self.sequential.add(name)
            if not any(pin["function"] for pin in cell["pins"].values()) and not cell["sequential"]:
                self.macros.add(name)
            for pin, net in connections.items():
                if pin not in cell["pins"]:
                    raise ValueError(f"{label}: {master} has no pin {pin}")
                if cell["pins"][pin]["direction"] == "output":
                    if net in self.drivers:
                        raise ValueError(f"{label}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def simulate(self):
        values = self.values
        values["1'b0"] = 0
        values["1'b1"] = MASK
        for port in self.netlist["inputs"]:
            values[port] = leaf_value("port:" + port, self.seed)
        functions = {}
        pending = {}
        ready = []
        for name, (master, connections) in self.netlist["instances"].items():
            cell = self.cells[master]
            outputs = [pin for pin in connections if cell["pins"][pin]["direction"] == "output"]
            if name in self.sequential or name in self.macros:
                state = leaf_value("state:" + name, self.seed)
                for pin in outputs:
                    function = cell["pins"][pin]["function"]
                    if function and name in self.sequential and re.fullmatch(r"[!\s(]*I?QN?[)\s']*", function):
                        inverted = ("N" in function) != ("!" in function or "'" in function)
                        values[connections[pin]] = (MASK ^ state) if inverted else state
                    else:
                        values[connections[pin]] = leaf_value(f"pin:{name}/{pin}", self.seed)
                continue
            inputs = [connections[pin] for pin in connections if cell["pins"][pin]["direction"] != "output"]
            waiting = {net for net in inputs if net in self.drivers and self.drivers[net][0] not in self.sequential
                       and self.drivers[net][0] not in self.macros}
            pending[name] = len(waiting)
            if not waiting:
                ready.append(name)
        for left, right in self.netlist["assigns"]:
            values[left] = values.get(right, leaf_value("net:" + right, self.seed))
        order = 0
        while ready:
            name = ready.pop()
            order += 1
            master, connections = self.netlist["instances"][name]
            cell = self.cells[master]
            pin_values = {}
            for pin, net in connections.items():
                if cell["pins"][pin]["direction"] != "output":
                    if net not in values:
                        if net in self.drivers:
                            raise ValueError(f"{self.label}: {name} evaluated before its input {net}")
                        values[net] = leaf_value("net:" + net, self.seed)
                    pin_values[pin] = values[net]
            for pin, net in connections.items():
                if cell["pins"][pin]["direction"] != "output":
                    continue
                key = (master, pin)
                if key not in functions:
                    functions[key] = function_expression(cell["pins"][pin]["function"])
                values[net] = functions[key](pin_values)
                for load in {load for load, _ in self.loads[net]}:
                    if load in pending:
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
        stuck = [name for name, count in pending.items() if count > 0]
        if stuck:
            raise ValueError(f"{self.label}: {len(stuck)} cells in a loop, such as {stuck[0]}")
        log(f"{self.label}: {len(self.netlist['instances'])} cells, {order} evaluated, "
            f"{len(self.sequential)} registers and gates, {len(self.macros)} macros")

    def value(self, net):
        if net not in self.values:
            self.values[net] = leaf_value("net:" + net, self.seed)
        return self.values[net]


# Sinks: data pins of registers and macros, and outputs
def sinks(design):
    result = {}
    for name in sorted(design.sequential | design.macros):
        master, connections = design.netlist["instances"][name]
        for pin, net in connections.items():
            info = design.cells[master]["pins"][pin]
            if info["direction"] != "output":
                result[(name, pin)] = net
    for port in design.netlist["outputs"]:
        result[("", port)] = port
    return result


# Body of a braced setting, or None where the settings have none
def braced_setting(text, name):
    start = re.search(rf"^set {name} \{{", text, re.M)
    if not start:
        return None
    depth = 1
    index = start.end()
    while depth:
        if index >= len(text):
            raise ValueError(f"{name} has no closing brace")
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return text[start.end():index - 1]


# Spare mix of the level, from its settings
# The roles that units take beyond the mix count as roles of their own.
def read_spare_mix(path):
    text = open(path).read()
    match = re.search(r"set spare_mix \{(.*?)\}", text, re.S)
    if not match:
        raise ValueError(f"{path}: no spare_mix")
    masters = {}
    for line in match.group(1).strip().splitlines():
        role, master, _ = line.split()
        masters[role] = master
    unit_mix = braced_setting(text, "spare_unit_mix")
    if unit_mix is not None:
        for unit, entries in re.findall(r'("[^"]*"|\S+)\s*\{([^{}]*)\}', unit_mix):
            fields = entries.split()
            if not fields or len(fields) % 3:
                raise ValueError(f"{path}: can't read the extra cells of {unit}")
            for role, master in zip(fields[0::3], fields[1::3]):
                if masters.get(role, master) != master:
                    raise ValueError(f"{path}: role {role} of {unit} names {master}, not {masters[role]}")
                masters[role] = master
    for role, name in (("tie_hi", "spare_tie_high"), ("tie_lo", "spare_tie_low")):
        found = re.search(rf"set {name} (\S+)", text)
        if not found:
            raise ValueError(f"{path}: no {name}")
        masters[role] = found.group(1)
    return masters


# Mapped patch
# Lines of a map:
#   place GROUP CLUSTER               the group takes the spares of CLUSTER
#   gate GROUP ROLE NAME PIN=NET...   a spare of ROLE in the cluster of GROUP
#   state NAME REGISTER               the spare flip-flop NAME holds REGISTER
#   sink INSTANCE PIN NET             a pin of the routed layout moved to NET
# A net is one of the routed layout, by name or as pin:INSTANCE/PIN (the net
# on that pin before the change), a new one (@name) or tie_high, the
# cluster's tie-high. Inputs that are not named stay on the tie-low, and a
# placed flip-flop's clock stays on its tree.
def read_map(path, masters, cells):
    gates = []
    sinks = []
    places = {}
    states = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        where = f"{path}:{number}"
        if fields[0] == "gate" and len(fields) >= 5:
            _, group, role, name = fields[:4]
            if role not in masters or role.startswith("tie"):
                raise ValueError(f"{where}: no spare role {role}")
            pins = {}
            for pair in fields[4:]:
                pin, _, net = pair.partition("=")
                if pin not in cells[masters[role]]["pins"] or not net:
                    raise ValueError(f"{where}: {masters[role]} has no pin {pin}, or no net is given")
                if net.startswith("pin:") and "/" not in net:
                    raise ValueError(f"{where}: {net} names no INSTANCE/PIN")
                pins[pin] = net
            gates.append({"group": group, "role": role, "name": name, "pins": pins})
        elif fields[0] == "sink" and len(fields) == 4:
            sinks.append({"instance": fields[1], "pin": fields[2], "net": fields[3]})
        elif fields[0] == "place" and len(fields) == 3:
            if fields[1] in places:
                raise ValueError(f"{where}: group {fields[1]} is placed twice")
            places[fields[1]] = fields[2]
        elif fields[0] == "state" and len(fields) == 3:
            states[fields[1]] = fields[2]
        else:
            raise ValueError(f"{where}: can't read {line.strip()}")
    if not gates or not sinks:
        raise ValueError(f"{path}: no gates or no sinks")
    names = {gate["name"] for gate in gates}
    for name in states:
        if name not in names:
            raise ValueError(f"{path}: state {name} names no gate")
    for gate in gates:
        sequential = cells[masters[gate["role"]]]["sequential"]
        if sequential and (gate["group"] not in places or gate["name"] not in states):
            raise ValueError(f"{path}: flip-flop {gate['name']} needs a place line for its group and a state line")
        if gate["name"] in states and not sequential:
            raise ValueError(f"{path}: state {gate['name']} names a gate that holds no state")
    return gates, sinks, places, states


def net_of(net):
    if net == "tie_high":
        return "1'b1"
    if net.startswith("@"):
        return "eco_" + net[1:]
    return net


# Apply the mapped patch to the parsed netlist
# A gate of a placed group takes the next free spare of its role in that
# cluster, whose other inputs keep their nets: the tie-low, or the clock
# tree for a flip-flop. A flip-flop then takes the name of the register it
# holds, so that it is compared with that register. A gate of a group
# without a place is a fresh instance of its role's master, with the inputs
# not named tied low, as on the spare that the ECO stage will choose.
def spare_instance(instances, cells, cluster, role, taken):
    for name in sorted(name for name in instances if name.startswith(f"{cluster}_{role}_")):
        if name in taken:
            continue
        master, connections = instances[name]
        outputs = [pin for pin, info in cells[master]["pins"].items() if info["direction"] == "output"]
        if any(connections.get(pin) for pin in outputs):
            continue
        return name
    raise ValueError(f"no free {role} spare in {cluster}")


def apply_map(netlist, gates, sinks, masters, cells, places, states):
    instances = netlist["instances"]
    known = set()
    for _, connections in instances.values():
        known.update(net for net in connections.values() if isinstance(net, str))
    known.update(netlist["inputs"])

    # Resolve pin references on the layout as it was
    for gate in gates:
        for pin, net in gate["pins"].items():
            if not net.startswith("pin:"):
                continue
            instance, _, instance_pin = net[4:].rpartition("/")
            if instance not in instances or instance_pin not in instances[instance][1]:
                raise ValueError(f"gate {gate['name']}: no pin {instance_pin} on an instance {instance}")
            found = instances[instance][1][instance_pin]
            if not isinstance(found, str):
                raise ValueError(f"gate {gate['name']}: {net} is a bus")
            gate["pins"][pin] = found
            log(f"{net} is net {found}")

    new_nets = set()
    taken = set()
    for gate in gates:
        master = masters[gate["role"]]
        pins = cells[master]["pins"]
        spare = None
        if gate["group"] in places:
            spare = spare_instance(instances, cells, places[gate["group"]], gate["role"], taken)
            taken.add(spare)
            if instances[spare][0] != master:
                raise ValueError(f"gate {gate['name']}: {spare} is a {instances[spare][0]}, not a {master}")
            gate["instance"] = spare
            log(f"{gate['name']} is {spare}")
        connections = {}
        for pin, info in pins.items():
            if info["direction"] == "output":
                net = gate["pins"].get(pin)
                if net is None or not net.startswith("@"):
                    raise ValueError(f"gate {gate['name']}: output {pin} must drive a new net")
                if net in new_nets:
                    raise ValueError(f"gate {gate['name']}: {net} has two drivers")
                if net_of(net) in known:
                    raise ValueError(f"gate {gate['name']}: the layout already has a net {net_of(net)}")
                new_nets.add(net)
                connections[pin] = net_of(net)
            elif pin in gate["pins"]:
                connections[pin] = net_of(gate["pins"][pin])
            elif spare is not None:
                if pin not in instances[spare][1]:
                    raise ValueError(f"gate {gate['name']}: {spare}/{pin} has no net")
                connections[pin] = instances[spare][1][pin]
            else:
                connections[pin] = "1'b0"
        if spare is None:
            instances["eco_" + gate["name"]] = (master, connections)
            continue
        del instances[spare]
        name = states.get(gate["name"], spare)
        if name != spare:
            if name in instances:
                raise ValueError(f"gate {gate['name']}: the layout already has an instance {name}")
            log(f"{spare} holds {name}")
        instances[name] = (master, connections)
    used = set()
    for gate in gates:
        for pin, net in gate["pins"].items():
            if net.startswith("@") or net == "tie_high":
                continue
            if net not in known:
                raise ValueError(f"gate {gate['name']}: no net {net} in the routed layout")
            used.add(net)
    moved = set()
    for sink in sinks:
        if sink["instance"] not in instances:
            raise ValueError(f"sink {sink['instance']}: no such instance")
        master, connections = instances[sink["instance"]]
        if sink["pin"] not in connections:
            raise ValueError(f"sink {sink['instance']}/{sink['pin']}: no such pin")
        if not sink["net"].startswith("@") or sink["net"] not in new_nets:
            raise ValueError(f"sink {sink['instance']}/{sink['pin']}: {sink['net']} is not a new net of the map")
        moved.add(connections[sink["pin"]])
        connections[sink["pin"]] = net_of(sink["net"])
    return sorted(new_nets), sorted(used), sorted(moved)


# Give each spare flip-flop of an ECO'd layout the name of the register it holds
def rename_registers(netlist, path):
    count = 0
    for number, line in enumerate(open(path), 1):
        fields = line.split("#", 1)[0].split()
        if not fields or fields[0] != "state":
            continue
        if len(fields) != 4:
            raise ValueError(f"{path}:{number}: a state line names no spare")
        _, _, register, spare = fields
        instances = netlist["instances"]
        if spare not in instances or register in instances:
            raise ValueError(f"{path}:{number}: no spare {spare}, or {register} is already in the layout")
        instances[register] = instances.pop(spare)
        log(f"{spare} holds {register}")
        count += 1
    log(f"{count} spare flip-flops hold new registers")


def changed_sinks(reference, design, skip, new_registers=()):
    reference_sinks = sinks(reference)
    design_sinks = sinks(design)
    changed = []
    for key, net in reference_sinks.items():
        if not key[0] and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in skip):
            continue
        if key not in design_sinks:
            if key[0] in new_registers:
                changed.append(key)
                continue
            if key[0] in reference.sequential:
                raise ValueError(f"register pin {key[0]}/{key[1]} is missing from {design.label}")
            continue
        if reference.value(net) != design.value(design_sinks[key]):
            changed.append(key)
    log(f"{design.label}: {len(reference_sinks)} sinks compared with the reference netlist, {len(changed)} differ")
    for key in changed:
        log(f"{design.label}: differs at {key[0] or 'port'}/{key[1]}")
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="synthesized netlist that the layout must match")
    parser.add_argument("--netlist", required=True, help="netlist of a routed layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--settings", required=True, help="level settings with the spare mix")
    parser.add_argument("--map", help="mapped patch to apply to the netlist first")
    parser.add_argument("--registers", help="map written by the ECO stage, whose state lines name the spare "
                        "flip-flop that holds each new register")
    parser.add_argument("--skip-output", action="append", default=[])
    parser.add_argument("--seed", default="map")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    masters = read_spare_mix(arguments.settings)
    for role, master in masters.items():
        if master not in cells:
            raise ValueError(f"no Liberty view of the spare {role} ({master})")
    reference = Design(read_netlist(arguments.reference, arguments.top), cells, arguments.seed, "reference")
    reference.simulate()
    netlist = read_netlist(arguments.netlist, arguments.top)
    layout = read_netlist(arguments.netlist, arguments.top)
    if arguments.registers:
        rename_registers(layout, arguments.registers)
    base = Design(layout, cells, arguments.seed, "layout")
    base.simulate()
    if not arguments.map:
        before = changed_sinks(reference, base, arguments.skip_output)
        if before:
            raise ValueError(f"{len(before)} sinks differ from the reference netlist")
        log(f"every sink matches the reference netlist over {WIDTH} random cycles")
        return

    # Apply the map and compare again
    # Registers that the map's flip-flops hold are missing from the layout
    # before the map, and count as differing there.
    gates, sink_edits, places, states = read_map(arguments.map, masters, cells)
    changed_sinks(reference, base, arguments.skip_output, set(states.values()))
    expand_buses(netlist, cells, "mapped")
    new_nets, used_nets, moved_nets = apply_map(netlist, gates, sink_edits, masters, cells, places, states)
    mapped = Design(netlist, cells, arguments.seed, "mapped")
    mapped.simulate()
    after = changed_sinks(reference, mapped, arguments.skip_output)
    if after:
        raise ValueError(f"{len(after)} sinks still differ after the map")
    log(f"every sink matches the reference netlist over {WIDTH} random cycles after the map")

    # Summary for the frozen goals
    groups = defaultdict(lambda: defaultdict(int))
    high = set()
    for gate in gates:
        groups[gate["group"]][gate["role"]] += 1
        if "tie_high" in gate["pins"].values():
            high.add(gate["group"])
    for group, roles in groups.items():
        log(f"group {group}: " + ", ".join(f"{count} {role}" for role, count in sorted(roles.items()))
            + (", tie-high" if group in high else ""))
    log(f"{len(gates)} spare cells, {len(sink_edits)} pins moved, {len(new_nets)} new nets, "
        f"{len(high)} tie-high outputs joined")
    log("nets of the layout that gain a load: " + " ".join(used_nets))
    log("nets of the layout that lose a pin: " + " ".join(moved_nets))
    touched = set(used_nets) | set(moved_nets)
    log(f"goal: cells_added {len(high)}, the tie-high cells whose output is open in the layout")
    log(f"goal: nets_rerouted {len(new_nets) + len(high) + len(touched) + len(groups)}: {len(new_nets)} new, "
        f"{len(high)} tie-high, {len(touched)} of the layout, {len(groups)} tie-low of the clusters")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        print(f"eco_map: error: {error}", file=sys.stderr)
        sys.exit(1)
