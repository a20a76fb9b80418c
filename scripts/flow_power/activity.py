#!/usr/bin/env python3
"""Simulation netlist with traceable net names, and the pin activity of a traced workload window."""

import argparse
import re
import sys

from cell_models import cell_models, write_models

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:]|\S")
SAIF_NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")


def fail(text):
    sys.exit(f"flow-power: FAIL activity: {text}")


def name_of(token):
    return token[1:].rstrip() if token.startswith("\\") else token


def saif_name(name):
    """OpenSTA takes a bracket as a bus index unless it is escaped, and a dot or dollar sign as it is."""
    return re.sub(r"([\[\]\\])", r"\\\1", name)


class Netlist:
    """The one flat module that OpenROAD's write_verilog gives."""

    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = [(match.group(), match.start()) for match in TOKEN.finditer(self.text)]
        self.ports = []
        self.wires = []
        self.cells = []
        self.parse()

    def parse(self):
        tokens = self.tokens
        position = 0
        if tokens[0][0] != "module":
            fail("the netlist does not start with a module")
        self.top = tokens[1][0]
        while tokens[position][0] != ";":
            position += 1
        position += 1
        self.first_instance = None
        while position < len(tokens):
            word = tokens[position][0]
            if word == "endmodule":
                if any(token == "module" for token, _ in tokens[position + 1:]):
                    fail("the netlist has more than one module")
                return
            if word in ("input", "output", "inout", "wire"):
                position, names = self.declaration(position + 1)
                (self.wires if word == "wire" else self.ports).extend(names)
            elif word == "assign":
                line = self.text.count("\n", 0, tokens[position][1]) + 1
                fail(f"line {line}: assign statements are not handled")
            else:
                if self.first_instance is None:
                    self.first_instance = tokens[position][1]
                position = self.instance(position)
        fail("the netlist has no endmodule")

    def declaration(self, position):
        tokens = self.tokens
        high = low = None
        if tokens[position][0] == "[":
            high, low = int(tokens[position + 1][0]), int(tokens[position + 3][0])
            position += 5
        names = []
        while True:
            name = name_of(tokens[position][0])
            if high is None:
                names.append(name)
            else:
                names.extend(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            position += 1
            if tokens[position][0] == ";":
                return position + 1, names
            if tokens[position][0] != ",":
                self.unparsed(position)
            position += 1

    def signal(self, position):
        """One connection: a net, a bit of a port bus or a constant."""
        tokens = self.tokens
        token = tokens[position][0]
        if re.fullmatch(r"\d+'[bB][01]", token):
            return position + 1, ("constant", token[-1])
        name = name_of(token)
        if tokens[position + 1][0] == "[":
            name = f"{name}[{tokens[position + 2][0]}]"
            if tokens[position + 3][0] != "]":
                self.unparsed(position + 3)
            position += 3
        return position + 1, ("net", name)

    def instance(self, position):
        tokens = self.tokens
        master = tokens[position][0]
        name = name_of(tokens[position + 1][0])
        if tokens[position + 2][0] != "(":
            self.unparsed(position + 2)
        position += 3
        pins = []
        while tokens[position][0] != ")":
            if tokens[position][0] != ".":
                self.unparsed(position)
            pin = tokens[position + 1][0]
            if tokens[position + 2][0] != "(":
                self.unparsed(position + 2)
            position += 3
            if tokens[position][0] == "{":
                bits = []
                position += 1
                while tokens[position][0] != "}":
                    position, connection = self.signal(position)
                    bits.append(connection)
                    if tokens[position][0] == ",":
                        position += 1
                position += 1
                for index, connection in enumerate(bits):
                    pins.append((f"{pin}[{len(bits) - 1 - index}]", connection))
            elif tokens[position][0] == ")":
                self.unparsed(position)
            else:
                position, connection = self.signal(position)
                pins.append((pin, connection))
            if tokens[position][0] != ")":
                self.unparsed(position)
            position += 1
            if tokens[position][0] == ",":
                position += 1
        if tokens[position + 1][0] != ";":
            self.unparsed(position + 1)
        self.cells.append((master, name, pins, tokens[position][1]))
        return position + 2

    def unparsed(self, position):
        offset = self.tokens[position][1]
        line = self.text.count("\n", 0, offset) + 1
        text = self.text[self.text.rfind("\n", 0, offset) + 1:self.text.find("\n", offset)]
        fail(f"netlist line {line} is not understood: {text.strip()}")


def add_open_pins(netlist, models):
    """OpenROAD leaves unconnected pins out of the netlist. Each gets a net of its own here, so
    that it is traced like every other pin. An open input (a scan input before stitching) then
    reads a constant zero."""
    opens = []
    for master, name, pins, closing in netlist.cells:
        if master not in models:
            continue
        connected = {pin for pin, _ in pins}
        for pin, _ in models[master][1]:
            if pin not in connected:
                net = f"sim_open_{len(opens)}"
                opens.append((closing, pin, net, bool(pins)))
                pins.append((pin, ("net", net)))
    return opens


def write_simulation_netlist(netlist, path, renamed, opens):
    """Escaped names hold dots, which Verilator's trace takes for scopes, so those nets get plain names."""
    text = netlist.text
    edits = []
    for token, offset in netlist.tokens:
        if token.startswith("\\") and name_of(token) in renamed:
            edits.append((offset, offset + len(token), renamed[name_of(token)] + " "))
    for closing, pin, net, separated in opens:
        edits.append((closing, closing, f"{', ' if separated else ''}.{pin}({net})"))
    declarations = "".join(f" wire {net};\n" for _, _, net, _ in opens)
    edits.append((netlist.first_instance, netlist.first_instance, declarations + "\n "))
    pieces = []
    last = 0
    for start, end, replacement in sorted(edits):
        pieces.append(text[last:start])
        pieces.append(replacement)
        last = end
    pieces.append(text[last:])
    with open(path, "w") as handle:
        handle.write("".join(pieces))


def command_netlist(arguments):
    netlist = Netlist(arguments.netlist)
    nets = set(netlist.wires) | set(netlist.ports)
    if any(name.startswith(("sim_net_", "sim_open_")) for name in nets):
        fail("the netlist already has nets named sim_net_ or sim_open_")
    renamed = {}
    for name in sorted(netlist.wires):
        if not re.fullmatch(r"[A-Za-z_]\w*", name):
            renamed[name] = f"sim_net_{len(renamed)}"

    masters = {master for master, _, _, _ in netlist.cells} - set(arguments.macros)
    models = cell_models(masters, arguments.liberty)
    write_models(models, arguments.models)
    opens = add_open_pins(netlist, models)
    write_simulation_netlist(netlist, arguments.out, renamed, opens)
    with open(arguments.pins, "w") as handle:
        for port in netlist.ports:
            handle.write(f"\t{port}\t{port}\n")
        for _, name, pins, _ in netlist.cells:
            for pin, (kind, value) in pins:
                handle.write(f"{name}\t{pin}\t{renamed.get(value, value) if kind == 'net' else kind + value}\n")
    print(f"activity: {len(netlist.cells)} instances of {len(masters)} kit cells and the macros, "
          f"{len(nets)} nets, {len(renamed)} renamed and {len(opens)} open pins given a net for tracing")


def read_trace(path, scope):
    """Verilator's SAIF of the window: T1 and TC for each net of the traced scope."""
    activity = {}
    groups = []
    duration = None
    header = ("(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(PROGRAM_NAME "Verilator")',
              "(DIVIDER / )", "(TIMESCALE 1ps)")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            match = SAIF_NET.match(line)
            if match:
                if groups[-1:] != ["NET"] or groups[1:-1] != scope:
                    fail(f"{path}:{number}: a net outside {'/'.join(scope)}")
                name, low, high, z_time, x_time, b_time, count = match.groups()
                if int(z_time) or int(x_time) or int(b_time):
                    fail(f"{path}:{number}: a two-state trace has Z or X time")
                if int(low) + int(high) != duration:
                    fail(f"{path}:{number}: T0 and T1 do not add up to the duration {duration}")
                activity[re.sub(r"\\(.)", r"\1", name)] = (int(high), int(count))
            elif stripped.startswith("(INSTANCE "):
                groups.append(stripped.split()[1])
            elif stripped == "(NET":
                groups.append("NET")
            elif stripped == "(SAIFILE":
                groups.append("SAIFILE")
            elif stripped.startswith("(DURATION "):
                duration = int(stripped[10:-1])
            elif stripped == ")" and groups:
                groups.pop()
            elif stripped in header or stripped.startswith("//"):
                continue
            else:
                fail(f"{path}:{number}: line not understood: {stripped}")
    if groups or duration is None or not activity:
        fail(f"{path} is cut short, or has no duration or no nets")
    return activity, duration


def command_saif(arguments):
    trace, trace_end = read_trace(arguments.trace, arguments.trace_scope.split("/"))
    window = round((arguments.to_ns - arguments.from_ns) * 1000)
    if trace_end != round(arguments.to_ns * 1000):
        fail(f"the trace ends at {trace_end} ps, not at the window's end {arguments.to_ns} ns")
    constants = {"constant0": (0, 0), "constant1": (window, 0)}

    def entry(indent, pin, state):
        high, count = state
        return f"{indent}({saif_name(pin)} (T0 {window - high}) (T1 {high}) (TX 0) (TC {count}))"

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', f'(DESIGN "{arguments.top}")',
             '(PROGRAM_NAME "scripts/flow_power/activity.py")', "(DIVIDER / )", "(TIMESCALE 1 ps)",
             f"(DURATION {window})", f"(INSTANCE {arguments.top}", "  (NET"]
    pins = 0
    missing = []
    current = ""
    with open(arguments.pins) as handle:
        for line in handle:
            instance, pin, net = line.rstrip("\n").split("\t")
            if instance != current:
                lines += ["   )", "  )"] if current else ["  )"]
                lines += [f"  (INSTANCE {saif_name(instance)}", "   (NET"]
                current = instance
            pins += 1
            state = constants.get(net) or trace.get(net)
            if state is None:
                missing.append(f"{instance}/{pin}")
                continue
            lines.append(entry("    " if instance else "   ", pin, state))
    lines += ["   )", "  )"] if current else ["  )"]
    lines += [" )", ")"]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"activity: window {arguments.from_ns} to {arguments.to_ns} ns, {len(trace)} traced nets, "
          f"{pins - len(missing)} of {pins} pins written")
    if missing:
        fail(f"{len(missing)} pins have no traced net, the first {missing[0]}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    netlist = commands.add_parser("netlist")
    netlist.add_argument("--netlist", required=True)
    netlist.add_argument("--out", required=True)
    netlist.add_argument("--pins", required=True)
    netlist.add_argument("--liberty", nargs="+", required=True)
    netlist.add_argument("--macros", nargs="*", default=[])
    netlist.add_argument("--models", required=True)
    saif = commands.add_parser("saif")
    saif.add_argument("--pins", required=True)
    saif.add_argument("--top", required=True)
    saif.add_argument("--trace", required=True)
    saif.add_argument("--trace-scope", required=True)
    saif.add_argument("--from-ns", type=float, required=True)
    saif.add_argument("--to-ns", type=float, required=True)
    saif.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "netlist":
        command_netlist(arguments)
    else:
        command_saif(arguments)


if __name__ == "__main__":
    main()
