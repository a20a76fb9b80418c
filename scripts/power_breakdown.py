#!/usr/bin/env python3
"""Power of a signed-off layout by group, unit, cell class and clock gate, from sign-off's per-instance figures."""

import argparse
import collections
import json
import math
import re
import sys
import textwrap
import tomllib
from pathlib import Path

TOLERANCE = 0.001
GROUP_FIGURES = {
    "clock": "clock_power_mw",
    "sequential": "sequential_power_mw",
    "combinational": "combinational_power_mw",
    "macro": "macro_power_mw",
}
KIND_FIGURES = {
    "internal": "internal_power_mw",
    "switching": "switching_power_mw",
    "leakage": "leakage_power_mw",
}
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
REPAIR_PREFIX = re.compile(r"^(split|rebuffer|wire|max_cap|load_slew)\d")
PORT_BUFFER_PREFIX = re.compile(r"^(input\d|output\d|scan_in_buffer|scan_out_inverter)")
CONTROLLER_PREFIX = re.compile(r"^(u_core_clock_controller|u_port_clock_controller|u_fabric_clock_mux)\.")
UNIT_PREFIX = re.compile(r"^(g_port\[\d+\]\.u_\w+|u_\w+)")
SHARED_TREE = "top level: clock tree shared by units"
SHARED_BUFFERS = "top level: buffers shared by units"
TOP_LOGIC = "top level: logic of no single unit"


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def plain(name):
    return name.replace("\\", "")


def base(master):
    return master.split("_ASAP7")[0]


def flavour(master):
    if master.startswith("fake"):
        return "macro"
    return {"L": "LVT", "R": "RVT", "SL": "SLVT"}.get(master.rsplit("_", 1)[-1], "other")


def is_flop(master):
    return base(master).startswith(("SDF", "DFF"))


def is_macro(master):
    return master.startswith("fake")


def is_physical(master):
    return base(master).startswith(("FILLER", "DECAP", "TAPCELL"))


def need(path):
    if not Path(path).is_file():
        fail(f"missing input {path}")
    return Path(path)


# Inputs

def read_cells(path):
    instances = {}
    pins = collections.defaultdict(dict)
    ports = {}
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    count = None
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "database" and len(fields) == 2:
                continue
            if kind == "port" and len(fields) == 4:
                net = plain(fields[3])
                ports[plain(fields[1])] = (fields[2], net)
                if net != "-":
                    (drivers if fields[2] == "INPUT" else loads)[net].append(("<port>", plain(fields[1])))
            elif kind == "inst" and len(fields) == 6 and re.fullmatch(r"-?[\d.]+", fields[3] + fields[4].lstrip("-")):
                instances[plain(fields[1])] = (fields[2], float(fields[3]), float(fields[4]))
            elif kind == "pin" and len(fields) == 5:
                name = plain(fields[1])
                net = plain(fields[4])
                pins[name][fields[2]] = (fields[3], net)
                if net != "-":
                    (drivers if fields[3] == "OUTPUT" else loads)[net].append((name, fields[2]))
            elif kind == "end" and len(fields) == 2 and fields[1].isdigit():
                count = int(fields[1])
            else:
                fail(f"{path}:{number}: line not understood: {line[:100].rstrip()}")
    if count is None or count != len(instances):
        fail(f"{path}: ends without its count line or with {count} instances against {len(instances)} read")
    return instances, pins, ports, drivers, loads


def read_power(path):
    power = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}:1: header not understood: {header[:100]}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
                if not all(math.isfinite(value) and value >= 0 for value in (internal, switching, leakage, total)):
                    raise ValueError
                if fields[0] in power:
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: line not understood: {line[:100].rstrip()}")
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-12) + 1e-18:
                fail(f"{path}:{number}: total {total} is not the sum of its parts")
            power[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not power:
        fail(f"{path}: no instances")
    return power


def read_activity(path):
    activity = {}
    trailer = []
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if trailer or line.startswith("foreach "):
                trailer.append(line)
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                fail(f"{path}:{number}: line not understood: {line[:100]}")
            try:
                toggles, duty = float(match.group(2)), float(match.group(3))
                if not (math.isfinite(toggles) and toggles >= 0 and 0 <= duty <= 1):
                    raise ValueError
                activity[plain(match.group(1))] = (toggles, duty)
            except ValueError:
                fail(f"{path}:{number}: figures not understood: {line[:100]}")
    # The file ends with the loop that applies the figures; it must be one balanced block.
    text = "\n".join(trailer)
    if len(trailer) > 20 or text.count("{") != text.count("}"):
        fail(f"{path}: {len(trailer)} lines after the activity figures are not one Tcl block")
    if not activity:
        fail(f"{path}: no activity figures")
    return activity


def read_leakage(path, corner):
    leakage = {}
    libraries = []
    count = None
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "corner" and len(fields) == 2:
                    if fields[1] != corner:
                        fail(f"{path}: leakage at corner {fields[1]}, given as {corner}")
                elif fields[0] == "liberty" and len(fields) == 4:
                    libraries.append((fields[1], float(fields[2]), float(fields[3])))
                elif fields[0] == "activity" and len(fields) == 4:
                    if fields[1] == "-" or int(fields[3]) != 0:
                        fail(f"{path}: the workload's duty is missing on {fields[3]} pins")
                elif fields[0] == "instance" and len(fields) == 4:
                    value = float(fields[3])
                    if not math.isfinite(value) or value < 0:
                        raise ValueError
                    leakage[fields[1]] = value
                elif fields[0] == "end" and len(fields) == 2:
                    count = int(fields[1])
                else:
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: line not understood: {line[:100].rstrip()}")
    if count is None or count != len(leakage) or not libraries:
        fail(f"{path}: incomplete ({len(libraries)} libraries, {len(leakage)} instances, count {count})")
    return leakage, libraries


def read_macro_adders(config):
    adders = {}
    root = Path(config).resolve().parent.parent
    pending = [need(config)]
    while pending:
        path = pending.pop()
        with open(path, "rb") as handle:
            try:
                data = tomllib.load(handle)
            except tomllib.TOMLDecodeError as error:
                fail(f"{path}: {error}")
        includes = data.get("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            pending.append(need(root / include))
        for master, value in data.get("power", {}).get("macro_mw", {}).items():
            adders[master] = float(value)
    return adders


def read_report(path):
    with open(need(path)) as handle:
        try:
            figures = json.load(handle).get("figures", {})
        except json.JSONDecodeError as error:
            fail(f"{path}: {error}")
    names = ["power_mw", "bench_workload_start_ns", "bench_workload_end_ns", *GROUP_FIGURES.values(),
             *KIND_FIGURES.values()]
    missing = [name for name in names if name not in figures]
    if missing:
        fail(f"{path}: figures missing: {', '.join(missing)}")
    return figures


def check(label, measured, expected):
    if abs(measured - expected) > TOLERANCE * abs(expected):
        fail(f"{label}: {measured:.4f} mW from the instances against {expected:.4f} mW in the report")


# Netlist

class Netlist:
    def __init__(self, instances, pins, ports, drivers, loads):
        self.instances = instances
        self.pins = pins
        self.ports = ports
        self.drivers = drivers
        self.loads = loads
        self.clock = set()

    def master(self, name):
        return self.instances[name][0]

    def outputs(self, name):
        return [net for direction, net in self.pins.get(name, {}).values() if direction == "OUTPUT" and net != "-"]

    def driver(self, net):
        found = self.drivers.get(net, [])
        return found[0] if found else None

    def is_buffer(self, name):
        return name != "<port>" and name not in self.clock and re.match(r"(BUF|HB)", base(self.master(name)))

    def trace_clock(self, roots):
        # Clock nets reach through every cell but flops and macros, as the timer's clock network does.
        pending = [self.ports[root][1] for root in roots]
        seen = set(pending)
        while pending:
            net = pending.pop()
            for name, pin in self.loads.get(net, []):
                if name == "<port>":
                    continue
                master = self.master(name)
                if is_flop(master) or is_macro(master):
                    continue
                if base(master).startswith("ICG") and pin != "CLK":
                    continue
                self.clock.add(name)
                for output in self.outputs(name):
                    if output not in seen:
                        seen.add(output)
                        pending.append(output)

    def through_buffers(self, net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            for name, pin in self.loads.get(current, []):
                if self.is_buffer(name):
                    if name not in seen:
                        seen.add(name)
                        pending.extend(self.outputs(name))
                else:
                    found.append((name, pin))
        return found

    def source(self, net):
        # Driver of a net, looking back through buffers
        while True:
            driver = self.driver(net)
            if driver is None or not self.is_buffer(driver[0]):
                return driver
            net = self.pins[driver[0]]["A"][1]


# Units

def unit_of_name(name):
    match = UNIT_PREFIX.match(name)
    if not match:
        return None
    return re.sub(r"^g_port\[\d+\]", "g_port[*]", match.group(1))


def assign_units(netlist, classes):
    unit = {}
    logic = []
    for name, (master, _, _) in netlist.instances.items():
        if classes[name] == "physical cells":
            unit[name] = "top level: fill, decap and tap cells"
        elif classes[name] == "spare cells":
            unit[name] = "top level: spare cells"
        elif unit_of_name(name):
            unit[name] = unit_of_name(name)
        elif name in netlist.clock or netlist.is_buffer(name):
            continue
        else:
            named = [unit_of_name(net) for net in netlist.outputs(name) if unit_of_name(net)]
            if named:
                unit[name] = named[0]
            else:
                logic.append(name)

    # Logic without a name of its own takes the unit of the cells it feeds, then of those that feed it.
    for direction in ("loads", "drivers"):
        changed = True
        while changed and logic:
            changed = False
            found = {}
            for name in logic:
                votes = collections.Counter()
                if direction == "loads":
                    for net in netlist.outputs(name):
                        for load, _ in netlist.through_buffers(net):
                            if load in unit and not unit[load].startswith("top level"):
                                votes[unit[load]] += 1
                else:
                    for pin, (pin_direction, net) in netlist.pins[name].items():
                        if pin_direction != "INPUT" or net == "-":
                            continue
                        driver = netlist.source(net)
                        if driver and driver[0] in unit and not unit[driver[0]].startswith("top level"):
                            votes[unit[driver[0]]] += 1
                if votes:
                    found[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
            if found:
                unit.update(found)
                logic = [name for name in logic if name not in found]
                changed = True
    for name in logic:
        unit[name] = TOP_LOGIC

    # Buffers take the unit of the cells that they serve where there is exactly one.
    for name in netlist.instances:
        if name in unit or name in netlist.clock:
            continue
        served = set()
        for net in netlist.outputs(name):
            for load, _ in netlist.through_buffers(net):
                if load == "<port>":
                    driver = netlist.source(netlist.pins[name]["A"][1])
                    served.add(unit.get(driver[0]) if driver and driver[0] != "<port>" else None)
                else:
                    served.add(unit.get(load))
        served.discard(None)
        unit[name] = served.pop() if len(served) == 1 else SHARED_BUFFERS

    # Clock tree cells take the unit of their sinks where there is exactly one.
    memo = {}

    def tree_units(name):
        if name in memo:
            return memo[name]
        units = set()
        for net in netlist.outputs(name):
            for load, _ in netlist.loads.get(net, []):
                if load == "<port>":
                    continue
                if load in netlist.clock and load not in unit:
                    units |= tree_units(load)
                else:
                    units.add(unit.get(load, TOP_LOGIC))
        memo[name] = units
        return units

    for name in netlist.clock:
        if name not in unit:
            units = tree_units(name)
            unit[name] = units.pop() if len(units) == 1 else SHARED_TREE
    return unit


# Classes

def clock_root(netlist, name):
    # The clock gate or controller above a flop's clock pin, with the controller's name for a domain
    net = netlist.pins[name]["CLK"][1]
    while True:
        driver = netlist.driver(net)
        if driver is None:
            return None, None
        cell, pin = driver
        if cell == "<port>":
            return cell, pin
        master = base(netlist.master(cell))
        if master.startswith("ICG") and not CONTROLLER_PREFIX.match(cell):
            return cell, None
        if CONTROLLER_PREFIX.match(cell) or "A" not in netlist.pins[cell]:
            return cell, cell.split(".")[0]
        net = netlist.pins[cell]["A"][1]


def scan_head(netlist, name):
    driver = netlist.source(netlist.pins[name]["SI"][1])
    return driver is not None and driver[0] == "<port>"


def hold_endpoints(netlist, name, limit=5000):
    kinds = set()
    pending = [name]
    seen = {name}
    while pending:
        current = pending.pop()
        for net in netlist.outputs(current):
            for load, pin in netlist.loads.get(net, []):
                if load == "<port>":
                    kinds.add("port")
                    continue
                master = netlist.master(load)
                if is_flop(master):
                    kinds.add("head" if pin == "SI" and scan_head(netlist, load) else pin)
                elif is_macro(master):
                    kinds.add("macro")
                elif base(master).startswith("ICG"):
                    kinds.add("D" if pin == "ENA" else "other")
                elif load not in seen:
                    seen.add(load)
                    pending.append(load)
                    if len(seen) > limit:
                        return {"other"}
    return kinds


HOLD_CLASSES = {
    frozenset({"macro"}): "hold buffers: SRAM inputs",
    frozenset({"head"}): "hold buffers: scan chain heads",
    frozenset({"SI"}): "hold buffers: scan paths inside chains",
    frozenset({"D"}): "hold buffers: functional flop D pins",
    frozenset({"port"}): "hold buffers: output ports",
}


def classify(netlist, activity, roots):
    classes = {}
    flop_clock = {}
    for name, (master, _, _) in netlist.instances.items():
        kind = base(master)
        if is_physical(master):
            label = "physical cells"
        elif name.startswith("spare_"):
            label = "spare cells"
        elif is_macro(master):
            label = "macros"
        elif CONTROLLER_PREFIX.match(name):
            label = "clock controllers and fabric clock mux"
        elif name.startswith("sram_clock_buffer"):
            label = "clock buffers: SRAM clock buffers"
        elif name.startswith("delaybuf"):
            label = "clock buffers: tree delay buffers"
        elif name.startswith("clkbuf"):
            label = "clock buffers: tree buffers"
        elif kind.startswith("ICG"):
            label = "clock gates"
        elif is_flop(master):
            gate, domain = clock_root(netlist, name)
            rate = activity.get(f"{name}.CLK", (0.0, 0.0))[0]
            if gate is None:
                fail(f"no clock root found above {name}/CLK")
            if domain is None:
                label = "flops: behind a clock gate"
            else:
                label = f"flops: every cycle of {roots.get(domain, domain)}"
            flop_clock[name] = (gate, rate)
        elif name.startswith("hold"):
            label = HOLD_CLASSES.get(frozenset(hold_endpoints(netlist, name)), "hold buffers: mixed")
        elif name.startswith("place"):
            label = "other buffers: repair (place*)"
        elif REPAIR_PREFIX.match(name):
            label = "other buffers: repair (split*, rebuffer*, wire*, max_cap*, load_slew*)"
        elif PORT_BUFFER_PREFIX.match(name):
            label = "other buffers: port buffers and scan port inverters"
        elif kind.startswith("INV") and "A" in netlist.pins[name]:
            driver = netlist.driver(netlist.pins[name]["A"][1])
            if driver and driver[0] != "<port>" and is_flop(netlist.master(driver[0])) and driver[1] == "QN":
                label = "flop output inverters"
            else:
                label = "logic"
        elif kind.startswith("BUF"):
            label = "other buffers: synthesis and ECO buffers"
        else:
            label = "logic"
        classes[name] = label
    return classes, flop_clock


CLASS_ORDER = [
    "clock buffers: tree buffers",
    "clock buffers: SRAM clock buffers",
    "clock buffers: tree delay buffers",
    "clock gates",
    "clock controllers and fabric clock mux",
    "flops: every cycle of core_clk",
    "flops: every cycle of port_clk",
    "flops: every cycle of fabric_clk",
    "flops: behind a clock gate",
    "flop output inverters",
    "hold buffers: SRAM inputs",
    "hold buffers: scan chain heads",
    "hold buffers: scan paths inside chains",
    "hold buffers: functional flop D pins",
    "hold buffers: output ports",
    "hold buffers: mixed",
    "other buffers: repair (place*)",
    "other buffers: repair (split*, rebuffer*, wire*, max_cap*, load_slew*)",
    "other buffers: port buffers and scan port inverters",
    "other buffers: synthesis and ECO buffers",
    "logic",
    "spare cells",
    "macros",
    "physical cells",
]


# Tables

def table(title, header, rows, notes=()):
    return {"title": title, "header": header, "rows": rows, "notes": list(notes)}


def render_text(tables):
    lines = []
    for item in tables:
        lines.append(item["title"])
        cells = [item["header"]] + item["rows"]
        widths = [max(len(str(row[index])) for row in cells) for index in range(len(item["header"]))]
        for row in cells:
            lines.append("  ".join(str(value).ljust(width) if index == 0 else str(value).rjust(width)
                                   for index, (value, width) in enumerate(zip(row, widths))))
        lines.extend(item["notes"])
        lines.append("")
    return "\n".join(lines)


def render_rst(tables):
    lines = [".. Written by scripts/power_breakdown.py; do not edit.", ""]
    for item in tables:
        lines += [f".. list-table:: {item['title']}", "   :header-rows: 1", ""]
        for row in [item["header"]] + item["rows"]:
            lines.append(f"   * - {row[0]}")
            lines += [f"     - {value}".rstrip() for value in row[1:]]
        lines.append("")
        for note in item["notes"]:
            lines += textwrap.wrap(note, 100) + [""]
    return "\n".join(lines)


def mw(value):
    return f"{value * 1e3:.3f}"


def uw(value):
    return f"{value * 1e6:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="dump of scripts/power_cells.tcl")
    parser.add_argument("--tree-cells", help="the same dump of the database after the clock tree stage")
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--config", required=True, help="sign-off configuration of the run")
    parser.add_argument("--leakage", action="append", default=[], metavar="CORNER=FILE",
                        help="output of scripts/leakage_corner.tcl; TT is checked against the table")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    signoff = Path(arguments.signoff)
    figures = read_report(signoff / "report.json")
    power = read_power(signoff / "power" / "instances.tsv")
    activity = read_activity(signoff / "activity" / "activity.tcl")
    adders = read_macro_adders(arguments.config)
    netlist = Netlist(*read_cells(arguments.cells))
    if set(power) != set(netlist.instances):
        missing = sorted(set(power) ^ set(netlist.instances))
        fail(f"{len(missing)} instances differ between the table and the database, first {missing[0]}")
    for name, (master, _, _) in netlist.instances.items():
        if power[name][0] != master:
            fail(f"{name} is {master} in the database and {power[name][0]} in the table")
    if not adders:
        fail(f"{arguments.config}: no [power] macro_mw entries")

    leakage = {}
    libraries = {}
    for entry in arguments.leakage:
        corner, _, path = entry.partition("=")
        leakage[corner], libraries[corner] = read_leakage(path, corner)
        if set(leakage[corner]) != set(power):
            fail(f"{path}: instances differ from the table")

    roots = {"u_core_clock_controller": "core_clk", "u_port_clock_controller": "port_clk",
             "u_fabric_clock_mux": "fabric_clk"}
    netlist.trace_clock(roots.values())
    classes, flop_clock = classify(netlist, activity, roots)
    units = assign_units(netlist, classes)

    # Groups as the sign-off report forms them
    group = {}
    for name, (master, _, _) in netlist.instances.items():
        if is_macro(master):
            group[name] = "macro"
        elif name in netlist.clock:
            group[name] = "clock"
        elif is_flop(master):
            group[name] = "sequential"
        else:
            group[name] = "combinational"
    adder = {name: adders.get(master, 0.0) * 1e-3 if is_macro(master) else 0.0
             for name, (master, _, _) in netlist.instances.items()}
    for master in adders:
        if not any(value[0] == master for value in netlist.instances.values()):
            fail(f"macro_mw names {master}, which the layout lacks")

    def total(name):
        return power[name][4] + adder[name]

    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])

    def add(key, name):
        entry = sums[key]
        entry[0] += 1
        for index in range(3):
            entry[1 + index] += power[name][1 + index]
        entry[4] += adder[name]
        entry[5] += total(name)

    for name in netlist.instances:
        add(("group", group[name]), name)
        add(("class", classes[name]), name)
        add(("unit", units[name]), name)
        add(("all", ""), name)

    # Reconciliation with the report
    whole = sums[("all", "")]
    check("power_mw", whole[5] * 1e3, figures["power_mw"])
    for index, figure in enumerate(KIND_FIGURES.values()):
        check(figure, whole[1 + index] * 1e3, figures[figure])
    for name, figure in GROUP_FIGURES.items():
        check(figure, sums[("group", name)][5] * 1e3, figures[figure])
    if "TT" in leakage:
        check("own leakage at TT", sum(leakage["TT"].values()) * 1e3, figures["leakage_power_mw"])
    logic_power = figures["power_mw"] - figures["macro_power_mw"]

    tables = []
    rows = []
    for name in GROUP_FIGURES:
        entry = sums[("group", name)]
        rows.append([name, entry[0], mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4]), mw(entry[5]),
                     f"{figures[GROUP_FIGURES[name]]:.3f}"])
    rows.append(["total", whole[0], mw(whole[1]), mw(whole[2]), mw(whole[3]), mw(whole[4]), mw(whole[5]),
                 f"{figures['power_mw']:.3f}"])
    tables.append(table(
        "Power by group (mW)",
        ["group", "instances", "internal", "switching", "leakage", "macro adder", "total", "report"], rows,
        [f"Logic power (power_mw less macro_power_mw): {logic_power:.3f} mW. Workload window "
         f"{figures['bench_workload_start_ns']} to {figures['bench_workload_end_ns']} ns."]))

    unit_groups = collections.defaultdict(collections.Counter)
    for name in netlist.instances:
        unit_groups[units[name]][group[name]] += total(name)
    rows = [[key, sums[("unit", key)][0]] + [mw(unit_groups[key][name]) for name in GROUP_FIGURES]
            + [mw(sums[("unit", key)][5])] for key, _ in
            sorted(((key[1], entry) for key, entry in sums.items() if key[0] == "unit"),
                   key=lambda item: (item[0].startswith("top level"), -item[1][5]))]
    rows.append(["total", whole[0]] + [mw(sums[("group", name)][5]) for name in GROUP_FIGURES] + [mw(whole[5])])
    tables.append(table("Power by unit (mW)", ["unit", "instances", *GROUP_FIGURES, "total"], rows))

    rows = []
    for label in CLASS_ORDER:
        entry = sums.get(("class", label))
        if entry is None:
            continue
        share = "" if label == "macros" else f"{100 * entry[5] * 1e3 / logic_power:.1f}"
        rows.append([label, entry[0], mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4]), mw(entry[5]), share])
    unknown = {key[1] for key in sums if key[0] == "class"} - set(CLASS_ORDER)
    if unknown:
        fail(f"classes without a row: {', '.join(sorted(unknown))}")
    rows.append(["total", whole[0], mw(whole[1]), mw(whole[2]), mw(whole[3]), mw(whole[4]), mw(whole[5]), ""])
    tables.append(table("Power by cell class (mW)",
                        ["class", "cells", "internal", "switching", "leakage", "macro adder", "total",
                         "% of logic"], rows))

    families = collections.defaultdict(lambda: [0, 0.0])
    for label in CLASS_ORDER:
        entry = sums.get(("class", label))
        if entry is not None:
            family = families[label.split(":")[0]]
            family[0] += entry[0]
            family[1] += entry[5]
    rows = [[family, count, mw(value), "" if family == "macros" else f"{100 * value * 1e3 / logic_power:.1f}"]
            for family, (count, value) in families.items()]
    tables.append(table("Power by class family (mW)", ["family", "cells", "total", "% of logic"], rows))

    # Hold buffers by the stage that inserted them
    if arguments.tree_cells:
        tree_instances = read_cells(arguments.tree_cells)[0]
        rows = []
        for label in [label for label in CLASS_ORDER if label.startswith("hold buffers")]:
            names = [name for name, value in classes.items() if value == label]
            if not names:
                continue
            at_tree = sum(1 for name in names if name in tree_instances)
            rows.append([label.split(": ")[1], len(names), at_tree, len(names) - at_tree,
                         mw(sum(total(name) for name in names))])
        names = [name for name in netlist.instances if name.startswith("hold")]
        at_tree = sum(1 for name in names if name in tree_instances)
        rows.append(["total", len(names), at_tree, len(names) - at_tree, mw(sum(total(name) for name in names))])
        tables.append(table("Hold buffers by endpoint class and stage",
                            ["endpoints", "buffers", "at the clock tree stage", "after it", "mW"], rows))

    # Clock gates
    gates = [name for name in netlist.instances if base(netlist.master(name)).startswith("ICG")]
    behind = collections.defaultdict(list)
    for flop, (gate, _) in flop_clock.items():
        behind[gate].append(flop)
    gate_tree = collections.defaultdict(list)
    for name in netlist.clock:
        if classes[name].startswith("clock buffers"):
            net = netlist.pins[name]["A"][1]
            while True:
                driver = netlist.driver(net)
                if driver is None or driver[0] == "<port>":
                    break
                if base(netlist.master(driver[0])).startswith("ICG"):
                    gate_tree[driver[0]].append(name)
                    break
                if not base(netlist.master(driver[0])).startswith("BUF"):
                    break
                net = netlist.pins[driver[0]]["A"][1]
    grouped = collections.defaultdict(list)
    for gate in gates:
        pattern = re.sub(r"\[\d+\]", "[*]", gate)
        pattern = re.sub(r"^u_(core|port)_clock_controller", "u_*_clock_controller", pattern)
        pattern = re.sub(r"u_route_lookup\d", "u_route_lookup*", pattern)
        pattern = re.sub(r"(\.u_clock_gate)?\.u_icg$", "", pattern)
        grouped[pattern].append(gate)
    rows = []
    gate_lines = []
    for pattern, members in sorted(grouped.items()):
        shares = []
        flops = 0
        weighted = 0.0
        for gate in members:
            clock_in = activity.get(f"{gate}.CLK")
            clock_out = activity.get(f"{gate}.GCLK")
            if clock_in is None or clock_out is None or clock_in[0] <= 0:
                fail(f"no clock activity at {gate}")
            off = 1.0 - clock_out[0] / clock_in[0]
            shares.append(off)
            flops += len(behind.get(gate, []))
            weighted += off * len(behind.get(gate, []))
            gate_lines.append(f"{gate}\t{off:.4f}\t{len(behind.get(gate, []))}")
        gate_power = sum(total(gate) for gate in members)
        tree_power = sum(total(buffer) for gate in members for buffer in gate_tree.get(gate, []))
        flop_power = sum(total(flop) for gate in members for flop in behind.get(gate, []))
        rows.append([f"``{pattern}``", len(members), flops,
                     f"{100 * sum(shares) / len(shares):.1f}",
                     f"{100 * min(shares):.1f} to {100 * max(shares):.1f}",
                     f"{100 * weighted / flops:.1f}" if flops else "",
                     mw(gate_power + tree_power), mw(flop_power)])
    tables.append(table(
        "Clock gates: share of workload cycles off",
        ["gates", "count", "flops behind", "off, mean %", "off, range %", "off, by flops %",
         "gates and tree below (mW)", "flops behind (mW)"], rows,
        ["A gate is off in the share 1 - toggles(GCLK) / toggles(CLK) of its clock's cycles. The controllers' "
         "functional gates clock whole domains and are given no flops here."]))

    # Flops by their clock pin
    def flop_row(label, names):
        def toggles(pin):
            return [activity.get(f"{name}.{pin}", (0.0, 0.0))[0] for name in names] or [0.0]
        clock_rates = toggles("CLK")
        return [label, len(names), f"{min(clock_rates) / 1e9:.4f} to {max(clock_rates) / 1e9:.4f}",
                f"{sum(toggles('D')) / max(len(names), 1) / 1e6:.1f}",
                f"{sum(toggles('QN')) / max(len(names), 1) / 1e6:.1f}", mw(sum(total(name) for name in names))]

    rows = []
    for label in [label for label in CLASS_ORDER if label.startswith("flops: every")]:
        names = [name for name, value in classes.items() if value == label]
        if names:
            rows.append(flop_row(label.split(": ")[1], names))
    gated = [name for name, value in classes.items() if value == "flops: behind a clock gate"]
    bands = [(0.95, 1.01, "behind a gate, on in 95% of cycles or more"), (0.5, 0.95, "behind a gate, on in 50 to 95%"),
             (0.05, 0.5, "behind a gate, on in 5 to 50%"), (0.0, 0.05, "behind a gate, on in under 5%")]
    for low, high, label in bands:
        names = []
        for name in gated:
            gate = flop_clock[name][0]
            if low <= activity[f"{gate}.GCLK"][0] / activity[f"{gate}.CLK"][0] < high:
                names.append(name)
        rows.append(flop_row(label, names))
    rows.append(flop_row("spare flops", [name for name in netlist.instances
                                         if name.startswith("spare_") and is_flop(netlist.master(name))]))
    tables.append(table(
        "Flops by clock pin",
        ["clock pin", "flops", "CLK toggles (1e9/s)", "D toggles, mean (1e6/s)", "QN toggles, mean (1e6/s)", "mW"],
        rows,
        [f"core_clk toggles {activity['core_clk'][0] / 1e9:.5f}e9, port_clk {activity['port_clk'][0] / 1e9:.5f}e9 "
         f"and fabric_clk {activity['fabric_clk'][0] / 1e9:.5f}e9 times a second in the window."]))

    # Repair buffers by the unit that they serve
    repair = collections.defaultdict(list)
    for name, label in classes.items():
        if label.startswith("other buffers: repair"):
            repair[units[name]].append(name)
    rows = [[unit, len(names), mw(sum(total(name) for name in names))]
            for unit, names in sorted(repair.items(), key=lambda item: -sum(total(name) for name in item[1]))]
    tables.append(table("Repair buffers by unit served", ["unit", "buffers", "mW"], rows))

    # Leakage at each corner
    if leakage:
        corners = sorted(leakage, reverse=True)
        rows = []
        for label in CLASS_ORDER:
            names = [name for name, value in classes.items() if value == label]
            if not names:
                continue
            rows.append([label, len(names), uw(sum(power[name][3] for name in names))]
                        + [uw(sum(leakage[corner][name] for name in names)) for corner in corners])
        rows.append(["total", whole[0], uw(whole[3])] + [uw(sum(leakage[corner].values())) for corner in corners])
        notes = []
        for corner in corners:
            points = collections.Counter((voltage, temperature) for library, voltage, temperature
                                         in libraries[corner] if not library.startswith("fake"))
            macro_points = collections.Counter((voltage, temperature) for library, voltage, temperature
                                               in libraries[corner] if library.startswith("fake"))
            if len(points) != 1:
                fail(f"the {corner} cell libraries disagree on voltage and temperature: {dict(points)}")
            voltage, temperature = next(iter(points))
            notes.append(f"The {sum(points.values())} {corner} cell libraries are at {voltage} V and {temperature} C, "
                         f"and the macro libraries at " + " and ".join(f"{v} V and {t} C" for v, t in macro_points)
                         + ".")
        tables.append(table("Leakage by cell class (uW)",
                            ["class", "cells", "TT, sign-off table"] + [f"{corner}, own script" for corner in corners],
                            rows, notes))
        rows = []
        for name_flavour in ("LVT", "RVT", "SLVT", "macro"):
            names = [name for name, (master, _, _) in netlist.instances.items()
                     if flavour(master) == name_flavour and not is_physical(master)]
            rows.append([name_flavour, len(names), uw(sum(power[name][3] for name in names))]
                        + [uw(sum(leakage[corner][name] for name in names)) for corner in corners])
        tables.append(table("Leakage by flavour (uW)",
                            ["flavour", "cells", "TT, sign-off table"] + [f"{corner}, own script" for corner in corners],
                            rows))

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "power_breakdown.txt").write_text(render_text(tables))
    (out / "power_breakdown_tables.rst").write_text(render_rst(tables))
    with open(out / "power_instances.tsv", "w") as handle:
        handle.write("instance\tcell\tgroup\tclass\tunit\ttotal_w\n")
        for name, (master, _, _) in sorted(netlist.instances.items()):
            handle.write(f"{name}\t{master}\t{group[name]}\t{classes[name]}\t{units[name]}\t{total(name):.6e}\n")
    with open(out / "clock_gates.tsv", "w") as handle:
        handle.write("gate\toff_share\tflops_behind\n")
        handle.write("\n".join(gate_lines) + "\n")
    print(render_text(tables))
    print(f"power_breakdown: reconciled with {signoff / 'report.json'} within {100 * TOLERANCE:.1f}%; "
          f"tables in {out}")


if __name__ == "__main__":
    main()
