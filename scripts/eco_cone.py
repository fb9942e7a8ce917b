#!/usr/bin/env python3
# Changed logic cone of a functional ECO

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
    print(f"cone: {message}", flush=True)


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
    for path in paths:
        text = read_text(path)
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


def read_places(path):
    places = {}
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--database", required=True, help="netlist written from the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--port-buffer", required=True)
    parser.add_argument("--skip-output", action="append", default=[],
                        help="outputs that the database drives from logic added after synthesis")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--seed", default="cone")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    log(f"{len(cells)} cells in {len(arguments.liberty)} Liberty files")
    patched = Design(read_netlist(arguments.patched, arguments.top), cells, arguments.seed, "patched")
    database = Design(read_netlist(arguments.database, arguments.top), cells, arguments.seed, "database")
    patched.simulate()
    database.simulate()

    # Ports
    new_ports = [port for port in patched.netlist["inputs"] if port not in database.netlist["inputs"]]
    gone = [port for port in database.netlist["inputs"] + database.netlist["outputs"]
            if port not in patched.netlist["inputs"] + patched.netlist["outputs"]]
    new_outputs = [port for port in patched.netlist["outputs"] if port not in database.netlist["outputs"]]
    if gone or new_outputs:
        raise ValueError(f"ports removed {gone} or outputs added {new_outputs}: not handled")
    log(f"new inputs: {' '.join(new_ports) or 'none'}")

    # Compare every sink of the patched design with the database
    patched_sinks = sinks(patched)
    database_sinks = sinks(database)
    changed = []
    for key, net in patched_sinks.items():
        if not key[0] and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in arguments.skip_output):
            continue
        if key not in database_sinks:
            if key[0] in patched.sequential:
                raise ValueError(f"register pin {key[0]}/{key[1]} is missing from the database")
            continue
        if patched.value(net) != database.value(database_sinks[key]):
            changed.append(key)
    clock_changes = [key for key in changed if key[0] and patched.cells[patched.netlist["instances"][key[0]][0]]
                     ["pins"][key[1]]["clock"]]
    log(f"{len(patched_sinks)} sinks compared, {len(changed)} changed")
    for key in changed:
        log(f"changed sink {key[0] or 'port'}/{key[1]}")
    if clock_changes:
        raise ValueError(f"clock pins changed, such as {clock_changes[0]}: not handled")
    if any(not key[0] for key in changed):
        raise ValueError("outputs changed: only register and macro pins are handled")

    # Nets of the database by value
    # Near-constant values are not matched, since a rare function can look constant.
    by_value = defaultdict(list)
    port_nets = set(database.netlist["inputs"]) | set(database.netlist["outputs"])
    for net, value in database.values.items():
        ones = bin(value).count("1")
        if ones < 64 or ones > WIDTH - 64:
            continue
        by_value[value].append(net)
    places = read_places(arguments.def_file)

    def driver_place(net):
        driver = database.drivers.get(net)
        if driver is None:
            return None
        return places.get(driver[0])

    def choose(candidates, near):
        def cost(net):
            place = driver_place(net)
            distance = abs(place[0] - near[0]) + abs(place[1] - near[1]) if place and near else 10 ** 9
            return (net in port_nets, distance, net)
        return min(candidates, key=cost)

    # Copy the cone of each changed sink down to nets that the database already has
    new_cells = {}
    new_nets = {}
    reused = {}
    new_port_nets = {}

    def place_of_sink(key):
        return places.get(key[0]) if key[0] else None

    def map_net(net, near):
        if net in new_nets:
            return new_nets[net]
        if net in reused:
            return reused[net]
        if net in new_ports:
            buffered = f"{arguments.prefix}{net.replace('[', '_').replace(']', '')}_buffered"
            new_port_nets[net] = buffered
            new_cells[f"{arguments.prefix}{net.replace('[', '_').replace(']', '')}_buffer"] = (
                arguments.port_buffer, {"A": net, "Y": buffered})
            new_nets[net] = buffered
            return buffered
        value = patched.value(net)
        if net in ("1'b0", "1'b1"):
            return net
        if value in by_value:
            chosen = choose(by_value[value], near)
            reused[net] = chosen
            return chosen
        driver = patched.drivers.get(net)
        if driver is None:
            raise ValueError(f"net {net} has no driver and no match in the database")
        name, _ = driver
        if name in patched.sequential or name in patched.macros:
            raise ValueError(f"register or macro output {net} has no match in the database")
        master, connections = patched.netlist["instances"][name]
        cell_name = f"{arguments.prefix}{len(new_cells)}"
        mapped = {}
        new_nets[net] = f"{arguments.prefix}net{len(new_nets)}"
        new_cells[cell_name] = (master, mapped)
        for pin, pin_net in connections.items():
            if patched.cells[master]["pins"][pin]["direction"] == "output":
                if pin_net == net:
                    mapped[pin] = new_nets[net]
                continue
            mapped[pin] = map_net(pin_net, near)
        return new_nets[net]

    sink_edits = []
    for key in changed:
        net = map_net(patched_sinks[key], place_of_sink(key))
        sink_edits.append((key[0], key[1], net))
    log(f"{len(new_cells)} cells to add, {len(reused)} database nets reused")

    # Dead gates: database cells whose every load is gone
    disconnected = defaultdict(int)
    for inst, pin, _ in sink_edits:
        disconnected[database_sinks[(inst, pin)]] += 1
    removed_loads = defaultdict(set)
    for inst, pin, _ in sink_edits:
        removed_loads[database_sinks[(inst, pin)]].add((inst, pin))
    dead = []
    queue = list(removed_loads)
    while queue:
        net = queue.pop()
        if net in port_nets:
            continue
        loads = [load for load in database.loads[net] if load not in removed_loads[net]]
        if loads or net not in database.drivers:
            continue
        if any(net == reused_net for reused_net in reused.values()):
            continue
        name, _ = database.drivers[net]
        if name in database.sequential or name in database.macros or name in dead:
            continue
        master, connections = database.netlist["instances"][name]
        outputs = [pin_net for pin, pin_net in connections.items()
                   if cells[master]["pins"][pin]["direction"] == "output"]
        if any(database.loads[output] and output != net for output in outputs):
            continue
        dead.append(name)
        for pin, pin_net in connections.items():
            if cells[master]["pins"][pin]["direction"] != "output":
                removed_loads[pin_net].add((name, pin))
                queue.append(pin_net)
    log(f"{len(dead)} database cells left without loads")

    # Check the patched database against the patched netlist
    check_values = dict(database.values)
    for port, buffered in new_port_nets.items():
        check_values[port] = patched.value(port)
    pending = dict(new_cells)
    while pending:
        progress = False
        for name, (master, mapped) in list(pending.items()):
            inputs = {pin: net for pin, net in mapped.items() if cells[master]["pins"][pin]["direction"] != "output"}
            if not all(net in check_values or net.startswith("1'b") for net in inputs.values()):
                continue
            pin_values = {pin: (0 if net == "1'b0" else MASK if net == "1'b1" else check_values[net])
                          for pin, net in inputs.items()}
            for pin, net in mapped.items():
                if cells[master]["pins"][pin]["direction"] == "output":
                    check_values[net] = function_expression(cells[master]["pins"][pin]["function"])(pin_values)
            del pending[name]
            progress = True
        if not progress:
            raise ValueError("the new cells form a loop")
    mismatches = [(inst, pin) for inst, pin, net in sink_edits
                  if check_values[net] != patched.value(patched_sinks[(inst, pin)])]
    if mismatches:
        raise ValueError(f"{len(mismatches)} sinks still differ after the patch, such as {mismatches[0]}")
    log(f"every changed sink matches the patched netlist over {WIDTH} random cycles")

    # Write the edit as Tcl lists
    def quote(text):
        return "{" + text + "}"

    with open(arguments.out, "w") as handle:
        handle.write("# Generated by scripts/eco_cone.py from the patched netlist and the routed database\n")
        handle.write("set eco_ports {" + " ".join(quote(port) for port in new_ports) + "}\n")
        handle.write("set eco_cells {\n")
        for name, (master, mapped) in new_cells.items():
            pins = " ".join(f"{pin} {quote(net)}" for pin, net in sorted(mapped.items()))
            handle.write(f"  {{{quote(name)} {master} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_sinks {\n")
        for inst, pin, net in sink_edits:
            handle.write(f"  {{{quote(inst)} {pin} {quote(net)}}}\n")
        handle.write("}\n")
        handle.write("set eco_dead {\n")
        for name in dead:
            handle.write(f"  {quote(name)}\n")
        handle.write("}\n")
    masters = defaultdict(int)
    for master, _ in new_cells.values():
        masters[master] += 1
    log("cells to add by master: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    log(f"wrote {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        print(f"cone: error: {error}", file=sys.stderr)
        sys.exit(1)
