#!/usr/bin/env python3
"""Functional ECO patch: the changed fan-in cones of a resynthesized netlist, cut where they meet
logic that the routed database already has."""

import argparse
import gzip
import hashlib
import random
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 16384
MASK = (1 << WIDTH) - 1
# A net whose pattern has fewer ones or zeros than this is too rarely exercised to be matched.
MIN_ACTIVITY = 8


class PatchError(Exception):
    pass


# Liberty functions
def read_liberty(paths):
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                    sequential.add(cell)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin is not None:
                    functions[cell][pin] = match.group(1)
    return functions, sequential


def compile_function(text):
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)))
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    code = f"lambda {', '.join(names)}: ({expression}) & MASK" if names else f"lambda: ({expression}) & MASK"
    return names, eval(code, {"MASK": MASK})


# Liberty functions as SMT-LIB terms, for the proof of each cut
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def unary():
        token = take()
        if token == "!":
            node = ("not", unary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise PatchError(f"function {text} not understood")
        elif token in ("0", "1"):
            node = ("const", token == "1")
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = unary()
        while peek() not in (None, "+", "^", ")"):
            if peek() == "*":
                take()
            node = ("and", node, unary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() == "+":
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if peek() is not None:
        raise PatchError(f"function {text} not understood")
    return tree


def smt_term(tree, pins):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_term(tree[1], pins)})"
    return f"({kind} {smt_term(tree[1], pins)} {smt_term(tree[2], pins)})"


class Prover:
    """Proves two nets equal with z3, over register, macro and port outputs as free inputs."""

    def __init__(self, netlists, functions, sequential, held, work):
        self.netlists = netlists
        self.functions = functions
        self.sequential = sequential
        self.held = held
        self.work = work
        self.trees = {}
        self.sources = {}
        self.proved = 0
        self.refuted = 0

    def term(self, tag, net, definitions, names):
        netlist = self.netlists[tag]
        key = (tag, net)
        if key in names:
            return names[key]
        driver = netlist.net_driver.get(net)
        if driver is None:
            raise PatchError(f"net {net} has no driver")
        if driver[0] == "port":
            if driver[1] in self.held:
                names[key] = "true" if self.held[driver[1]] else "false"
                return names[key]
            source = "port:" + driver[1]
        else:
            name, pin = driver
            master = netlist.instances[name]["master"]
            cell_functions = self.functions.get(master)
            if master in self.sequential or not cell_functions or pin not in cell_functions:
                source = f"cell:{name}/{pin}"
            else:
                source = None
        if source is not None:
            symbol = self.sources.setdefault(source, f"s{len(self.sources)}")
            definitions.setdefault(symbol, f"(declare-const {symbol} Bool)")
            names[key] = symbol
            return symbol
        if (master, pin) not in self.trees:
            self.trees[(master, pin)] = parse_function(cell_functions[pin])
        tree = self.trees[(master, pin)]
        pins = {}
        for argument in set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", cell_functions[pin])):
            pins[argument] = self.term(tag, netlist.pins[name][argument], definitions, names)
        symbol = f"{tag}{len(names)}"
        definitions[symbol] = f"(define-fun {symbol} () Bool {smt_term(tree, pins)})"
        names[key] = symbol
        return symbol

    def equal(self, patched_net, start_net):
        definitions = {}
        names = {}
        left = self.term("b", patched_net, definitions, names)
        right = self.term("a", start_net, definitions, names)
        path = f"{self.work}/cut.smt2"
        with open(path, "w") as handle:
            handle.write("\n".join(definitions.values()))
            handle.write(f"\n(assert (not (= {left} {right})))\n(check-sat)\n")
        result = subprocess.run(["z3", "-smt2", "-T:60", path], capture_output=True, text=True)
        answer = result.stdout.strip()
        if answer not in ("sat", "unsat"):
            raise PatchError(f"z3 gave no answer on {patched_net} against {start_net}: {answer or result.stderr.strip()}")
        if answer == "unsat":
            self.proved += 1
        else:
            self.refuted += 1
        return answer == "unsat"


# Connectivity dumps of flow/eco_netlist.tcl
class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.pins = defaultdict(dict)
        self.directions = {}
        self.ports = {}
        self.net_driver = {}
        self.net_loads = defaultdict(list)
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "T":
                    _, port, net, direction = fields
                    self.ports[port] = (net, direction)
                    if direction == "INPUT":
                        self.net_driver[net] = ("port", port)
                    else:
                        self.net_loads[net].append(("port", port))
                elif fields[0] == "I":
                    _, name, master, x, y, width, height, status = fields
                    self.instances[name] = {"master": master, "x": int(x), "y": int(y),
                                            "width": int(width), "height": int(height), "status": status}
                elif fields[0] == "P":
                    _, name, pin, net, direction = fields
                    self.pins[name][pin] = net
                    self.directions[(name, pin)] = direction
                    if direction == "OUTPUT":
                        self.net_driver[net] = (name, pin)
                    else:
                        self.net_loads[net].append((name, pin))
                else:
                    raise PatchError(f"dump line not understood: {line[:80]}")


def source_pattern(key):
    generator = random.Random(hashlib.sha256(key.encode()).digest())
    quarter = WIDTH // 4
    plain = generator.getrandbits(2 * quarter)
    sparse = generator.getrandbits(quarter) & generator.getrandbits(quarter)
    dense = generator.getrandbits(quarter) | generator.getrandbits(quarter)
    return plain | (sparse << (2 * quarter)) | (dense << (3 * quarter))


def simulate(netlist, functions, sequential, held):
    """Pattern of every net, with register, macro and port outputs as free sources."""
    values = {}
    for port, (net, direction) in netlist.ports.items():
        if direction == "INPUT":
            values[net] = MASK if held.get(port) == 1 else 0 if port in held else source_pattern("port:" + port)
    compiled = {}
    gates = []
    for name, instance in netlist.instances.items():
        master = instance["master"]
        outputs = [pin for pin in netlist.pins[name] if netlist.directions[(name, pin)] == "OUTPUT"]
        if not outputs:
            continue
        cell_functions = functions.get(master)
        if master in sequential or cell_functions is None or any(pin not in cell_functions for pin in outputs):
            for pin in outputs:
                values[netlist.pins[name][pin]] = source_pattern(f"cell:{name}/{pin}")
            continue
        for pin in outputs:
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile_function(cell_functions[pin])
        gates.append((name, outputs))

    # Gates in the order their inputs become known
    pending = {}
    waiting = defaultdict(list)
    for name, outputs in gates:
        master = netlist.instances[name]["master"]
        arguments = set(sum((compiled[(master, pin)][0] for pin in outputs), []))
        missing = {netlist.pins[name].get(argument) for argument in arguments} - values.keys()
        pending[name] = (outputs, len(missing))
        for net in missing:
            waiting[net].append(name)
    ready = [name for name, (_, count) in pending.items() if count == 0]
    counts = {name: count for name, (_, count) in pending.items()}

    def evaluate(name):
        master = netlist.instances[name]["master"]
        for pin in pending[name][0]:
            arguments, function = compiled[(master, pin)]
            nets = [netlist.pins[name].get(argument) for argument in arguments]
            if None in nets:
                raise PatchError(f"{name} ({master}) has no net on an input of {pin}")
            net = netlist.pins[name][pin]
            values[net] = function(*[values[n] for n in nets])
            for follower in waiting.pop(net, []):
                counts[follower] -= 1
                if counts[follower] == 0:
                    ready.append(follower)

    done = 0
    while ready:
        evaluate(ready.pop())
        done += 1
    if done != len(pending):
        stuck = [name for name, count in counts.items() if count > 0]
        raise PatchError(f"{len(stuck)} gates could not be evaluated (a loop or an undriven input), first {stuck[0]}")
    return values


def active(pattern):
    ones = bin(pattern).count("1")
    return MIN_ACTIVITY <= ones <= WIDTH - MIN_ACTIVITY


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="dump of the start database")
    parser.add_argument("--patched", required=True, help="dump of the resynthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in the comparison")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True, help="folder for the proofs' scratch files")
    arguments = parser.parse_args()

    functions, sequential = read_liberty(arguments.liberty)
    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held[port] = int(value)
    start = Netlist(arguments.start)
    patched = Netlist(arguments.patched)
    start_values = simulate(start, functions, sequential, held)
    patched_values = simulate(patched, functions, sequential, held)

    def is_source(netlist, name):
        master = netlist.instances[name]["master"]
        return master in sequential or master not in functions or not functions[master]

    # Changed endpoints
    # Register and macro inputs of the same name and pin, and output ports, are compared.
    changed = []
    compared = 0
    for name in sorted(patched.instances):
        if not is_source(patched, name):
            continue
        if name not in start.instances:
            raise PatchError(f"register or macro {name} of the patched netlist is not in the start database")
        for pin, net in patched.pins[name].items():
            if patched.directions[(name, pin)] == "OUTPUT":
                continue
            start_net = start.pins[name].get(pin)
            if start_net is None:
                raise PatchError(f"{name}/{pin} is not connected in the start database")
            compared += 1
            if patched_values[net] != start_values[start_net]:
                changed.append((name, pin, net))
    for port, (net, direction) in sorted(patched.ports.items()):
        if direction == "INPUT" or port not in start.ports:
            continue
        if port in ("scan_out",) or port.startswith("scan_out["):
            continue
        compared += 1
        if patched_values[net] != start_values[start.ports[port][0]]:
            changed.append(("port", port, net))
    if not changed:
        raise PatchError(f"no endpoint of {compared} differs: nothing to patch")

    # Old nets by pattern
    by_pattern = defaultdict(list)
    for net, pattern in start_values.items():
        if active(pattern):
            by_pattern[pattern].append(net)

    # Cone copy, cut at nets the start already has
    # Equal patterns only nominate a start net. z3 proves each cut before it is taken, because a
    # condition that random patterns never meet can hide a difference.
    prover = Prover({"a": start, "b": patched}, functions, sequential, held, arguments.work)
    refuted = []
    new_cells = {}
    new_nets = {}
    choices = {}
    counter = [0]

    def start_net_of_source(net):
        driver = patched.net_driver.get(net)
        if driver is None:
            raise PatchError(f"patched net {net} has no driver")
        if driver[0] == "port":
            return start.ports[driver[1]][0]
        name, pin = driver
        if is_source(patched, name):
            start_net = start.pins.get(name, {}).get(pin)
            if start_net is None:
                raise PatchError(f"source {name}/{pin} is not in the start database")
            return start_net
        return None

    def build(net):
        if net in new_nets:
            return new_nets[net]
        start_net = start_net_of_source(net)
        if start_net is None:
            candidates = by_pattern.get(patched_values[net]) if active(patched_values[net]) else None
            for candidate in candidates or []:
                if prover.equal(net, candidate):
                    start_net = candidate
                    choices[net] = candidates
                    break
                refuted.append((net, candidate))
        if start_net is not None:
            new_nets[net] = ("start", start_net)
            return new_nets[net]
        name, pin = patched.net_driver[net]
        counter[0] += 1
        cell_name = f"{arguments.prefix}{counter[0]}"
        net_name = f"{arguments.prefix}net_{counter[0]}"
        new_nets[net] = ("new", net_name)
        cell = {"master": patched.instances[name]["master"], "from": name, "output": (pin, net_name), "inputs": {}}
        new_cells[cell_name] = cell
        for input_pin, input_net in patched.pins[name].items():
            if patched.directions[(name, input_pin)] == "OUTPUT":
                if input_pin != pin:
                    raise PatchError(f"{name} has a second output {input_pin}; not supported")
                continue
            cell["inputs"][input_pin] = input_net
        for input_pin, input_net in list(cell["inputs"].items()):
            cell["inputs"][input_pin] = build(input_net)
        return new_nets[net]

    reconnections = []
    for name, pin, net in changed:
        reconnections.append((name, pin, build(net)))

    # Placement: each new cell at the centre of what it connects to
    def centre(name):
        instance = start.instances[name]
        return instance["x"] + instance["width"] / 2, instance["y"] + instance["height"] / 2

    driver_of_new = {cell["output"][1]: cell_name for cell_name, cell in new_cells.items()}
    loads_of_new = defaultdict(list)
    for cell_name, cell in new_cells.items():
        for kind, net_name in cell["inputs"].values():
            if kind == "new":
                loads_of_new[net_name].append(cell_name)
    endpoint_loads = defaultdict(list)
    for name, pin, (kind, net_name) in reconnections:
        if kind == "new" and name != "port":
            endpoint_loads[net_name].append(centre(name))
    positions = {}

    def start_points(net_name):
        points = []
        driver = start.net_driver.get(net_name)
        if driver and driver[0] != "port":
            points.append(centre(driver[0]))
        return points

    for cell_name in new_cells:
        positions[cell_name] = None
    for _ in range(30):
        for cell_name, cell in new_cells.items():
            points = []
            for kind, net_name in cell["inputs"].values():
                if kind == "start":
                    points += start_points(net_name)
                elif positions.get(driver_of_new[net_name]):
                    points.append(positions[driver_of_new[net_name]])
            output = cell["output"][1]
            points += endpoint_loads.get(output, [])
            points += [positions[load] for load in loads_of_new.get(output, []) if positions.get(load)]
            if points:
                positions[cell_name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Among equal start nets, the one whose driver is nearest its new load
    for cell_name, cell in new_cells.items():
        for input_pin, (kind, net_name) in cell["inputs"].items():
            patched_net = patched.pins[cell["from"]][input_pin]
            if kind != "start" or patched_net not in choices or positions.get(cell_name) is None:
                continue
            x, y = positions[cell_name]

            def distance(candidate):
                driver = start.net_driver.get(candidate)
                if not driver or driver[0] == "port":
                    return float("inf")
                cx, cy = centre(driver[0])
                return abs(cx - x) + abs(cy - y)

            for candidate in sorted(choices[patched_net], key=distance):
                if candidate == net_name or prover.equal(patched_net, candidate):
                    cell["inputs"][input_pin] = ("start", candidate)
                    break

    # Sweep of start gates left without loads
    loads = {net: list(items) for net, items in start.net_loads.items()}
    for name, pin, _ in reconnections:
        if name != "port":
            net = start.pins[name][pin]
            loads[net] = [item for item in loads[net] if item != (name, pin)]
    used_start_nets = set()
    for cell in new_cells.values():
        for kind, net_name in cell["inputs"].values():
            if kind == "start":
                used_start_nets.add(net_name)
    for name, pin, (kind, net_name) in reconnections:
        if kind == "start":
            used_start_nets.add(net_name)
    removed = []
    removed_set = set()
    worklist = [start.net_driver.get(start.pins[name][pin]) for name, pin, _ in reconnections if name != "port"]
    while worklist:
        driver = worklist.pop()
        if not driver or driver[0] == "port":
            continue
        name = driver[0]
        if name in removed_set or is_source(start, name) or start.instances[name]["status"] == "FIRM":
            continue
        outputs = [net for pin, net in start.pins[name].items() if start.directions[(name, pin)] == "OUTPUT"]
        if any(loads.get(net) or net in used_start_nets for net in outputs):
            continue
        removed.append(name)
        removed_set.add(name)
        for pin, net in start.pins[name].items():
            if start.directions[(name, pin)] != "OUTPUT":
                loads[net] = [item for item in loads.get(net, []) if item[0] != name]
                worklist.append(start.net_driver.get(net))

    # Patch script
    def quote(name):
        if "{" in name or "}" in name:
            raise PatchError(f"name {name} cannot be quoted")
        return "{" + name + "}"

    with open(arguments.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py: the patch of the changed fan-in cones\n")
        handle.write("set eco_cells {\n")
        for cell_name, cell in new_cells.items():
            x, y = positions[cell_name] or (0, 0)
            handle.write(f"    {quote(cell_name)} {cell['master']} {int(x)} {int(y)}\n")
        handle.write("}\n")
        handle.write("set eco_nets {\n")
        for cell in new_cells.values():
            handle.write(f"    {quote(cell['output'][1])}\n")
        handle.write("}\n")
        handle.write("set eco_connections {\n")
        for cell_name, cell in new_cells.items():
            handle.write(f"    {quote(cell_name)} {cell['output'][0]} {quote(cell['output'][1])}\n")
            for pin, (kind, net_name) in sorted(cell["inputs"].items()):
                handle.write(f"    {quote(cell_name)} {pin} {quote(net_name)}\n")
        handle.write("}\n")
        handle.write("set eco_reconnections {\n")
        for name, pin, (kind, net_name) in reconnections:
            handle.write(f"    {quote(name)} {pin} {quote(net_name)}\n")
        handle.write("}\n")
        handle.write("set eco_removed {\n")
        for name in removed:
            handle.write(f"    {quote(name)}\n")
        handle.write("}\n")

    with open(arguments.report, "w") as handle:
        handle.write(f"endpoints compared {compared}, changed {len(changed)}\n")
        for name, pin, _ in changed:
            handle.write(f"changed {name}/{pin}\n")
        masters = defaultdict(int)
        for cell in new_cells.values():
            masters[cell["master"]] += 1
        handle.write(f"cells added {len(new_cells)}\n")
        for master, count in sorted(masters.items()):
            handle.write(f"added {master} {count}\n")
        handle.write(f"cells removed {len(removed)}\n")
        for name in removed:
            handle.write(f"removed {name} {start.instances[name]['master']}\n")
        cut = sum(1 for kind, _ in new_nets.values() if kind == "start")
        handle.write(f"cone inputs taken from start nets {cut}\n")
        handle.write(f"cuts proved equal by z3 {prover.proved}, nominated by pattern and refuted {prover.refuted}\n")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        sys.exit(1)
