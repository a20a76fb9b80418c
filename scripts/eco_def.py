#!/usr/bin/env python3
"""DEF steps of the routing ECO: the scratch DEF with held nets special, and the routed wires."""

import argparse
import re
import sys


class DefError(Exception):
    pass


def layer_widths(lef_path, units):
    widths = {}
    layer = None
    routing = False
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) > 1:
                layer = words[1]
                routing = False
            elif layer and words[0] == "TYPE":
                routing = words[1] == "ROUTING"
            elif layer and routing and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = round(float(words[1]) * units)
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
    return widths


def rule_widths(lines):
    rules = {}
    rule = None
    for line in lines:
        words = line.split()
        if words[:1] == ["-"]:
            rule = rules.setdefault(words[1], {})
        elif rule is not None and words[:2] == ["+", "LAYER"] and "WIDTH" in words:
            rule[words[2]] = int(words[words.index("WIDTH") + 1])
    return rules


def parse_net(text):
    tokens = text.split()
    if tokens[:1] != ["-"] or tokens[-1] != ";":
        raise DefError(f"net entry not understood: {text[:80]}")
    net = {"name": tokens[1], "connections": [], "options": [], "rule": None, "routing": []}
    index = 2
    end = len(tokens) - 1
    while index < end:
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            net["connections"].append(" ".join(tokens[index:close + 1]))
            index = close + 1
        elif token == "+":
            keyword = tokens[index + 1]
            if keyword == "ROUTED":
                routing_end = index + 2
                while routing_end < end and tokens[routing_end] != "+":
                    routing_end += 1
                net["routing"] = tokens[index + 2:routing_end]
                index = routing_end
            elif keyword == "NONDEFAULTRULE":
                net["rule"] = tokens[index + 2]
                index += 3
            elif keyword in ("USE", "SOURCE", "WEIGHT"):
                net["options"].append(f"+ {keyword} {tokens[index + 2]}")
                index += 3
            else:
                raise DefError(f"net {net['name']}: option {keyword} not handled")
        else:
            raise DefError(f"net {net['name']}: token {token} not understood")
    return net


def routing_statements(net):
    """Split regular routing into statements of layer, taper flag and items, with '*' resolved."""
    statements = []
    tokens = net["routing"]
    index = 0
    while index < len(tokens):
        if tokens[index] == "NEW":
            index += 1
        layer = tokens[index]
        index += 1
        taper = tokens[index] == "TAPER"
        if taper:
            index += 1
        items = []
        last = None
        while index < len(tokens) and tokens[index] != "NEW":
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) not in (2, 3) or (items and items[-1][0] != "point"):
                    raise DefError(f"net {net['name']}: point after a via or patch, or malformed point")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = (x, y)
                items.append(("point", x, y) + ((int(values[2]),) if len(values) == 3 else ()))
                index = close + 1
            elif token == "RECT":
                if len(items) != 1 or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise DefError(f"net {net['name']}: patch not understood")
                items.append(("rect",) + tuple(int(value) for value in tokens[index + 2:index + 6]))
                index += 7
            elif re.fullmatch(r"[A-Za-z_][\w.]*", token) and token not in ("MASK", "VIRTUAL", "STYLE", "TAPERRULE"):
                if not items or items[-1][0] != "point":
                    raise DefError(f"net {net['name']}: via {token} not understood")
                items.append(("via", token))
                index += 1
            else:
                raise DefError(f"net {net['name']}: routing token {token} not handled")
        points = [item for item in items if item[0] == "point"]
        if len(points) == 1 and len(items) == 1:
            raise DefError(f"net {net['name']}: single point without via or patch")
        statements.append((layer, taper, items))
    return statements


def special_shapes(net, widths, rules):
    """Turn a regular net's routing into special wires with the same geometry."""
    rule = rules.get(net["rule"], {}) if net["rule"] else {}
    wires = []
    rects = []
    for layer, taper, items in routing_statements(net):
        width = widths[layer] if taper or layer not in rule else rule[layer]
        points = [(item[1], item[2], item[3] if len(item) == 4 else width // 2)
                  for item in items if item[0] == "point"]
        for start, end in zip(points, points[1:]):
            if start[0] != end[0] and start[1] != end[1]:
                raise DefError(f"net {net['name']}: diagonal segment")
            wires.append(f"{layer} {width} ( {start[0]} {start[1]} {start[2]} ) ( {end[0]} {end[1]} {end[2]} )")
        for item in items:
            x, y = points[-1][:2]
            if item[0] == "via":
                wires.append(f"{layer} 0 ( {x} {y} ) {item[1]}")
            elif item[0] == "rect":
                rects.append(f"+ RECT {layer} ( {x + item[1]} {y + item[2]} ) ( {x + item[3]} {y + item[4]} )")
    return wires, rects


def special_entry(net, widths, rules):
    lines = [f"    - {net['name']} " + " ".join(net["connections"] + net["options"])]
    statements, rects = special_shapes(net, widths, rules)
    for number, statement in enumerate(statements):
        lines.append(("      + ROUTED " if number == 0 else "      NEW ") + statement)
    lines.extend("      " + rect for rect in rects)
    lines[-1] += " ;"
    return lines


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def section(lines, name):
    start = next(number for number, line in enumerate(lines) if line.startswith(name + " "))
    return start, lines.index("END " + name, start)


def net_entries(lines):
    start, end = section(lines, "NETS")
    entries = []
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            entries.append([line])
        else:
            entries[-1].append(line)
    return entries


def unrouted_entry(net):
    """A net's DEF entry without its wires, for a held neighbour that is to be routed again."""
    entry = [f"    - {net['name']} " + " ".join(net["connections"])]
    entry.extend(f"      {option}" for option in net["options"])
    if net["rule"]:
        entry.append(f"      + NONDEFAULTRULE {net['rule']}")
    entry[-1] += " ;"
    return entry


def hold(arguments):
    with open(arguments.changed) as handle:
        changed = {line.strip().replace("\\", "") for line in handle if line.strip()}
    freed = set()
    if arguments.free:
        with open(arguments.free) as handle:
            freed = {line.strip().replace("\\", "") for line in handle if line.strip()}
    changed |= freed
    lines = read_lines(arguments.patched_def)
    units = int(next(line.split()[3] for line in lines if line.startswith("UNITS DISTANCE MICRONS")))
    widths = layer_widths(arguments.tech_lef, units)
    rules = {}
    if any(line.startswith("NONDEFAULTRULES ") for line in lines):
        start, end = section(lines, "NONDEFAULTRULES")
        rules = rule_widths(lines[start + 1:end])

    regular = []
    special = []
    found = set()
    for entry in net_entries(lines):
        net = parse_net(" ".join(entry))
        if net["name"].replace("\\", "") in freed:
            regular.append(unrouted_entry(net))
            found.add(net["name"].replace("\\", ""))
        elif net["name"].replace("\\", "") in changed:
            if net["routing"]:
                raise DefError(f"changed net {net['name']} still has wires")
            regular.append(entry)
            found.add(net["name"].replace("\\", ""))
        else:
            special.append(special_entry(net, widths, rules))
    missing = changed - found
    if missing:
        raise DefError(f"{len(missing)} changed nets are not in the DEF, first {sorted(missing)[0]}")

    start, end = section(lines, "NETS")
    special_start, special_end = section(lines, "SPECIALNETS")
    output = lines[:special_start]
    output.append(f"SPECIALNETS {int(lines[special_start].split()[1]) + len(special)} ;")
    output.extend(lines[special_start + 1:special_end])
    for entry in special:
        output.extend(entry)
    output.extend(lines[special_end:start])
    output.append(f"NETS {len(regular)} ;")
    for entry in regular:
        output.extend(entry)
    output.extend(lines[end:])
    with open(arguments.scratch_def, "w") as handle:
        handle.write("\n".join(output))
    print(f"eco_def: {len(special)} nets held as special wires, {len(regular)} left to route")


def routes(arguments):
    """Write the routed nets' statements as a Tcl dict for the splice step."""
    output = []
    for entry in net_entries(read_lines(arguments.routed_def)):
        net = parse_net(" ".join(entry))
        if not net["routing"]:
            raise DefError(f"net {net['name']} was not routed")
        statements = []
        for layer, taper, items in routing_statements(net):
            words = " ".join("{" + " ".join(str(value) for value in item) + "}" for item in items)
            statements.append(f"{{{layer} {int(taper)} {{{words}}}}}")
        output.append(f"{{{net['name']}}} {{{{{net['rule'] or ''}}} {{{' '.join(statements)}}}}}")
    with open(arguments.routes, "w") as handle:
        handle.write("set eco_routes {\n" + "\n".join(output) + "\n}\n")
    print(f"eco_def: wires of {len(output)} nets written")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold", help="make every net but the changed ones special")
    hold_parser.add_argument("--tech-lef", required=True)
    hold_parser.add_argument("--changed", required=True, help="file with one changed net a line")
    hold_parser.add_argument("--free", help="file with one held neighbour a line, whose wires are dropped")
    hold_parser.add_argument("patched_def")
    hold_parser.add_argument("scratch_def")
    routes_parser = commands.add_parser("routes", help="write the routed nets' wires as Tcl")
    routes_parser.add_argument("routed_def")
    routes_parser.add_argument("routes")
    arguments = parser.parse_args()
    {"hold": hold, "routes": routes}[arguments.command](arguments)


if __name__ == "__main__":
    try:
        main()
    except (DefError, StopIteration, ValueError, KeyError) as error:
        sys.exit(f"eco_def: {error!r}")
