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


def lef_vias(lef_path, units):
    """Fixed vias of the technology LEF: their rectangles by layer, in database units."""
    vias = {}
    via = None
    layer = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) > 1:
                via = vias.setdefault(words[1], [])
                layer = None
            elif via is not None and words[0] == "LAYER":
                layer = words[1]
            elif via is not None and words[0] == "RECT":
                values = [round(float(value) * units) for value in words[1:5]]
                via.append((layer,) + tuple(values))
            elif words[0] == "END" and via is not None and len(words) > 1:
                via = None
    return vias


def lef_spacings(lef_path, units):
    spacings = {}
    layer = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) > 1:
                layer = words[1]
            elif layer and words[0] == "SPACING" and len(words) > 1 and layer not in spacings:
                spacings[layer] = round(float(words[1]) * units)
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
    return spacings


def macro_shapes(lef_paths, units):
    """Size and every pin and obstruction rectangle of each cell, in database units."""
    macros = {}
    for path in lef_paths:
        macro = None
        name = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macro = macros.setdefault(name, {"size": None, "rects": []})
                    layer = None
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer:
                    values = [word for word in words[1:] if word != ";"]
                    if values[0] == "MASK":
                        values = values[2:]
                    macro["rects"].append((layer,) + tuple(round(float(value) * units) for value in values[:4]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    macro = None
    return macros


def placed_rects(macro, x, y, orient):
    width, height = macro["size"]
    placed = []
    for layer, x1, y1, x2, y2 in macro["rects"]:
        if orient == "N":
            box = (x1, y1, x2, y2)
        elif orient == "FS":
            box = (x1, height - y2, x2, height - y1)
        elif orient == "S":
            box = (width - x2, height - y2, width - x1, height - y1)
        elif orient == "FN":
            box = (width - x2, y1, width - x1, y2)
        else:
            raise DefError(f"orientation {orient} not handled")
        placed.append((layer, x + box[0], y + box[1], x + box[2], y + box[3]))
    return placed


def component_places(lines):
    start, end = section(lines, "COMPONENTS")
    places = {}
    text = " ".join(lines[start + 1:end])
    for entry in text.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        for keyword in ("PLACED", "FIXED"):
            if keyword in words:
                index = words.index(keyword)
                places[words[1].replace("\\", "")] = (words[2], int(words[index + 2]), int(words[index + 3]), words[index + 5])
    return places


def net_rects(net, widths, rules, vias):
    """Every rectangle of a regular net's wires, vias and patches, in database units."""
    rule = rules.get(net["rule"], {}) if net["rule"] else {}
    rects = []
    for layer, taper, items in routing_statements(net):
        width = widths[layer] if taper or layer not in rule else rule[layer]
        points = [(item[1], item[2], item[3] if len(item) == 4 else width // 2)
                  for item in items if item[0] == "point"]
        for start, end in zip(points, points[1:]):
            if start[1] == end[1]:
                low, high = (start, end) if start[0] <= end[0] else (end, start)
                rects.append((layer, low[0] - low[2], start[1] - width // 2, high[0] + high[2], start[1] + width // 2))
            else:
                low, high = (start, end) if start[1] <= end[1] else (end, start)
                rects.append((layer, start[0] - width // 2, low[1] - low[2], start[0] + width // 2, high[1] + high[2]))
        x, y = points[-1][:2]
        for item in items:
            if item[0] == "via":
                if item[1] not in vias:
                    raise DefError(f"net {net['name']}: via {item[1]} is not in the technology LEF")
                rects.extend((via_layer, x + x1, y + y1, x + x2, y + y2) for via_layer, x1, y1, x2, y2 in vias[item[1]])
            elif item[0] == "rect":
                rects.append((layer, x + item[1], y + item[2], x + item[3], y + item[4]))
    return rects


def rule_reaches(lef_path, units):
    """The farthest that a layer's spacing rules reach from a shape: the plain spacing, the
    convex-corner spacing, the end-to-end spacing and the end-of-line keep-out's forward reach,
    in database units. A held wire within that reach of a new cell's metal is routed again."""
    reaches = lef_spacings(lef_path, units)
    for layer, spacing in corner_spacings(lef_path, units).items():
        reaches[layer] = max(reaches.get(layer, 0), spacing)
    layer = None
    text = ""
    with open(lef_path) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            if len(words) == 2 and words[0] == "LAYER":
                layer = words[1]
                text = ""
            elif layer and words[:2] == ["END", layer]:
                values = [float(value) for value in re.findall(r"ENDTOEND\s+([\d.]+)", text)]
                for keepout in re.finditer(r"EOLKEEPOUT\s+([\d.]+)\s+EXTENSION\s+[\d.]+\s+[\d.]+\s+([\d.]+)", text):
                    values += [float(keepout.group(1)), float(keepout.group(2))]
                for value in values:
                    reaches[layer] = max(reaches.get(layer, 0), round(value * units))
                layer = None
            elif layer:
                text += " " + " ".join(words)
    return reaches


def crossing_nets(lines, entries, held, cells_file, cell_lefs, tech_lef, units, widths, rules):
    """Held nets whose wires touch, or come within the reach of the layer's spacing rules of, a
    metal shape of a cell that the ECO added or resized. The router takes held wires and cells as
    fixed and checks neither against the other, so these would be shorts or spacing errors in the
    layout."""
    names = []
    with open(cells_file) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in ("added", "resized"):
                names.append(words[1].strip("{}").replace("\\", ""))
    macros = macro_shapes(cell_lefs, units)
    # M1 holds the cells' pins, where held vias land by the router's own pin access: there the
    # plain spacing serves. Above it, the reach of every spacing rule.
    spacings = rule_reaches(tech_lef, units)
    spacings["M1"] = lef_spacings(tech_lef, units)["M1"]
    vias = lef_vias(tech_lef, units)
    places = component_places(lines)
    bucket = 2 * units
    grid = {}
    for name in names:
        if name not in places:
            raise DefError(f"ECO cell {name} is not placed in the DEF")
        master, x, y, orient = places[name]
        if master not in macros or macros[master]["size"] is None:
            raise DefError(f"cell {master} of {name} is not in the cell LEFs")
        for layer, x1, y1, x2, y2 in placed_rects(macros[master], x, y, orient):
            margin = spacings.get(layer, 0)
            box = (x1 - margin, y1 - margin, x2 + margin, y2 + margin)
            for bx in range(box[0] // bucket, box[2] // bucket + 1):
                for by in range(box[1] // bucket, box[3] // bucket + 1):
                    grid.setdefault((layer, bx, by), []).append(box)
    crossing = []
    for entry in entries:
        net = parse_net(" ".join(entry))
        if net["name"].replace("\\", "") not in held:
            continue
        hit = False
        for layer, x1, y1, x2, y2 in net_rects(net, widths, rules, vias):
            for bx in range(x1 // bucket, x2 // bucket + 1):
                for by in range(y1 // bucket, y2 // bucket + 1):
                    for box in grid.get((layer, bx, by), ()):
                        if x1 < box[2] and box[0] < x2 and y1 < box[3] and box[1] < y2:
                            hit = True
                            break
                    if hit:
                        break
                if hit:
                    break
            if hit:
                break
        if hit:
            crossing.append(net["name"])
    return len(names), crossing


def corner_spacings(lef_path, units):
    """Convex-corner spacing of each routing layer (LEF58_CORNERSPACING), in database units."""
    spacings = {}
    layer = None
    text = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) > 1:
                layer = words[1]
                text = None
            elif layer and words[:1] == ["END"] and words[1:2] == [layer]:
                layer = None
            elif layer and "LEF58_CORNERSPACING" in line:
                text = ""
            if text is not None and layer:
                text += " " + line.split("#")[0]
                if text.count('"') >= 2:
                    match = re.search(r"CORNERSPACING\s+CONVEXCORNER.*?WIDTH\s+[\d.]+\s+SPACING\s+([\d.]+)", text, re.S)
                    if not match:
                        raise DefError(f"corner spacing of {layer} not understood: {text.strip()}")
                    spacings[layer] = round(float(match.group(1)) * units)
                    text = None
    return spacings


def corner_conflicts(routed, held, spacings, bucket=1000):
    """Places where a routed net and a held net face each other corner to corner, apart on both
    axes, closer than the layer's corner spacing. routed and held map a net name to its
    rectangles (layer, x1, y1, x2, y2). Rectangles are compared pairwise, and a pair is not
    counted where the two nets' shapes that touch them also run side by side there (apart on one
    axis only, closer than the corner spacing): that is a parallel run, which the router checks,
    and a via's pad inside a wire has corners that the merged wire does not."""

    def gaps(a, b):
        return max(a[1] - b[3], b[1] - a[3]), max(a[2] - b[4], b[2] - a[4])

    def touching(rects, seed, window):
        """The rectangles joined to seed through touching ones, within window."""
        local = [rect for rect in rects if rect[1] <= window[2] and window[0] <= rect[3]
                 and rect[2] <= window[3] and window[1] <= rect[4]]
        joined = [seed]
        index = 0
        while index < len(joined):
            rect = joined[index]
            index += 1
            for other in local:
                if other not in joined and other[1] <= rect[3] and rect[1] <= other[3] \
                        and other[2] <= rect[4] and rect[2] <= other[4]:
                    joined.append(other)
        return joined

    by_layer = {}
    grid = {}
    for name, rects in routed.items():
        for rect in rects:
            layer, x1, y1, x2, y2 = rect
            if layer not in spacings:
                continue
            by_layer.setdefault((name, layer), []).append(rect)
            margin = spacings[layer]
            for bx in range((x1 - margin) // bucket, (x2 + margin) // bucket + 1):
                for by in range((y1 - margin) // bucket, (y2 + margin) // bucket + 1):
                    grid.setdefault((layer, bx, by), []).append((name, rect))
    conflicts = {}
    spots = set()
    for held_name, rects in held.items():
        held_by_layer = {}
        for rect in rects:
            held_by_layer.setdefault(rect[0], []).append(rect)
        for rect in rects:
            layer = rect[0]
            if layer not in spacings:
                continue
            spacing = spacings[layer]
            seen = set()
            for bx in range(rect[1] // bucket, rect[3] // bucket + 1):
                for by in range(rect[2] // bucket, rect[4] // bucket + 1):
                    for name, other in grid.get((layer, bx, by), ()):
                        if name == held_name or (name, other) in seen:
                            continue
                        seen.add((name, other))
                        gap_x, gap_y = gaps(rect, other)
                        if gap_x < 0 or gap_y < 0 or gap_x * gap_x + gap_y * gap_y >= spacing * spacing:
                            continue
                        parallel = False
                        reach = 3 * spacing
                        window = (min(rect[1], other[1]) - reach, min(rect[2], other[2]) - reach,
                                  max(rect[3], other[3]) + reach, max(rect[4], other[4]) + reach)
                        for near_held in touching(held_by_layer[layer], rect, window):
                            for near_routed in touching(by_layer[(name, layer)], other, window):
                                near_x, near_y = gaps(near_held, near_routed)
                                if (near_x < 0 and near_y < spacing) or (near_y < 0 and near_x < spacing):
                                    parallel = True
                        if parallel:
                            continue
                        key = (name, held_name)
                        if key not in conflicts:
                            conflicts[key] = (layer, (max(rect[1], other[1]) + min(rect[3], other[3])) // 2,
                                              (max(rect[2], other[2]) + min(rect[4], other[4])) // 2, gap_x, gap_y)
                        corner_x = rect[3] if other[1] >= rect[3] else rect[1]
                        corner_y = rect[4] if other[2] >= rect[4] else rect[2]
                        spots.add((held_name, layer, corner_x, corner_y))
    return conflicts, spots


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

    entries = net_entries(lines)
    if arguments.cells:
        held = {entry[0].split()[1].replace("\\", "") for entry in entries} - changed
        checked, crossing = crossing_nets(lines, entries, held, arguments.cells, arguments.cell_lef,
                                          arguments.tech_lef, units, widths, rules)
        with open(arguments.crossing, "w") as handle:
            handle.write("".join(name + "\n" for name in crossing))
        print(f"eco_def: {len(crossing)} held nets cross the metal of {checked} added or resized cells and are routed again")
        freed |= {name.replace("\\", "") for name in crossing}
        changed |= freed

    # Held nets named in the regular list are read as routed regular nets with their wires. The
    # router leaves such wires as they are, but checks every rule against them, corner spacing
    # too, which it does not check against special wires.
    kept_regular = read_names(arguments.regular) - changed if arguments.regular else set()
    regular = []
    special = []
    found = set()
    near = 0
    for entry in entries:
        net = parse_net(" ".join(entry))
        if net["name"].replace("\\", "") in kept_regular and net["routing"]:
            regular.append(entry)
            near += 1
        elif net["name"].replace("\\", "") in freed:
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
    print(f"eco_def: {len(special)} nets held as special wires, {near} as routed regular nets, "
          f"{len(regular) - near} left to route")


def read_names(path):
    with open(path) as handle:
        return {line.strip().replace("\\", "") for line in handle if line.strip()}


def def_rules(lines):
    if any(line.startswith("NONDEFAULTRULES ") for line in lines):
        start, end = section(lines, "NONDEFAULTRULES")
        return rule_widths(lines[start + 1:end])
    return {}


def corners(arguments):
    """Corner-spacing conflicts between the nets that a scratch session routed and the wires that
    it held. The router takes held wires as fixed shapes and does not check its wires' corners,
    nor the patches that it adds at their ends, against them. The routed nets of the conflicts
    are written to the redo list, and the held nets of the conflicts to the partner list."""
    base = read_lines(arguments.base_def)
    units = int(next(line.split()[3] for line in base if line.startswith("UNITS DISTANCE MICRONS")))
    widths = layer_widths(arguments.tech_lef, units)
    vias = lef_vias(arguments.tech_lef, units)
    spacings = corner_spacings(arguments.tech_lef, units)
    rules = def_rules(base)
    session = read_names(arguments.session)
    base_nets = {}
    for entry in net_entries(base):
        net = parse_net(" ".join(entry))
        base_nets[net["name"].replace("\\", "")] = net
    routed = {}
    moved = []
    for entry in net_entries(read_lines(arguments.routed_def)):
        net = parse_net(" ".join(entry))
        if not net["routing"]:
            raise DefError(f"net {net['name']} was not routed")
        name = net["name"].replace("\\", "")
        if name not in session:
            # A held net read as a routed regular net counts as routed only if its wires changed
            if name not in base_nets:
                raise DefError(f"net {net['name']} is not in the base DEF")
            if net["routing"] == base_nets[name]["routing"] or sorted(set(net_rects(net, widths, rules, vias))) == \
                    sorted(set(net_rects(base_nets[name], widths, rules, vias))):
                continue
            moved.append(net["name"])
        routed[net["name"]] = net_rects(net, widths, rules, vias)
    missing = session - {name.replace("\\", "") for name in routed}
    if missing:
        raise DefError(f"{len(missing)} nets of the session are not in the routed DEF, first {sorted(missing)[0]}")
    with open(arguments.moved, "w") as handle:
        handle.write("".join(name + "\n" for name in sorted(moved)))
    routed_names = {name.replace("\\", "") for name in routed}
    held = {}
    for name, net in base_nets.items():
        if net["routing"] and name not in routed_names:
            held[net["name"]] = net_rects(net, widths, rules, vias)
    conflicts, spots = corner_conflicts(routed, held, spacings)
    # Each routed net of a conflict is routed again, and the held net of the conflict is read as
    # a routed regular net from then on, so that the router checks corner spacing against it.
    redo = set()
    partners = set()
    with open(arguments.report, "w") as handle:
        for (routed_name, held_name), (layer, x, y, gap_x, gap_y) in sorted(conflicts.items()):
            handle.write(f"{layer} {x / units:.3f} {y / units:.3f} {routed_name} {held_name} "
                         f"{gap_x} {gap_y}\n")
            redo.add(routed_name)
            partners.add(held_name)
    with open(arguments.redo, "w") as handle:
        handle.write("".join(name + "\n" for name in sorted(redo)))
    with open(arguments.partners, "a") as handle:
        handle.write("".join(name + "\n" for name in sorted(partners)))
    print(f"eco_def: {len(routed)} routed nets ({len(moved)} of them held nets that the router changed) "
          f"checked against {len(held)} held nets, {len(conflicts)} corner-spacing conflicts with "
          f"{len(partners)} held nets, {len(redo)} nets to route again")


def merge(arguments):
    """The base DEF with the wires of every net that the routed DEF has in place of its own."""
    routed = {}
    for entry in net_entries(read_lines(arguments.routed_def)):
        routed[entry[0].split()[1].replace("\\", "")] = entry
    lines = read_lines(arguments.base_def)
    start, end = section(lines, "NETS")
    output = lines[:start + 1]
    replaced = 0
    for entry in net_entries(lines):
        name = entry[0].split()[1].replace("\\", "")
        if name in routed:
            output.extend(routed[name])
            replaced += 1
        else:
            output.extend(entry)
    if replaced != len(routed):
        raise DefError(f"{len(routed) - replaced} routed nets are not in the base DEF")
    output.extend(lines[end:])
    with open(arguments.merged_def, "w") as handle:
        handle.write("\n".join(output))
    print(f"eco_def: wires of {replaced} nets merged into the base DEF")


def routes(arguments):
    """Write the routed nets' statements as a Tcl dict for the splice step."""
    output = []
    selected = read_names(arguments.nets) if arguments.nets else None
    found = set()
    for entry in net_entries(read_lines(arguments.routed_def)):
        if selected is not None:
            name = entry[0].split()[1].replace("\\", "")
            if name not in selected:
                continue
            found.add(name)
        net = parse_net(" ".join(entry))
        if not net["routing"]:
            raise DefError(f"net {net['name']} was not routed")
        statements = []
        for layer, taper, items in routing_statements(net):
            words = " ".join("{" + " ".join(str(value) for value in item) + "}" for item in items)
            statements.append(f"{{{layer} {int(taper)} {{{words}}}}}")
        output.append(f"{{{net['name']}}} {{{{{net['rule'] or ''}}} {{{' '.join(statements)}}}}}")
    if selected is not None and found != selected:
        raise DefError(f"{len(selected - found)} nets to write are not in the DEF, first {sorted(selected - found)[0]}")
    with open(arguments.routes, "w") as handle:
        handle.write("set eco_routes {\n" + "\n".join(output) + "\n}\n")
    print(f"eco_def: wires of {len(output)} nets written")


def scratch_lef(arguments):
    """A copy of the technology LEF for the scratch sessions, in which the plain spacing of each
    layer with a plain convex-corner rule becomes a parallel-run table: the corner spacing where
    two shapes do not run side by side (a parallel run up to 0), the plain spacing where they do
    (from 1 nm). The router checks that table against special wires too, where it checks no
    corner spacing, so it keeps corner to corner clear of the held wires on those layers."""
    text = open(arguments.tech_lef).read().split("\n")
    output = []
    changed = []
    layer = None
    block = ""
    for number, line in enumerate(text):
        words = line.split("#")[0].split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
            # The layer's corner rule, read whole
            end = next((index for index in range(number, len(text)) if text[index].split()[:2] == ["END", layer]), None)
            if end is None:
                raise DefError(f"layer {layer} has no END")
            block = " ".join(text[number:end])
        if layer in arguments.layer and len(words) == 3 and words[0] == "SPACING" and words[2] == ";":
            rule = re.search(r"CORNERSPACING\s+CONVEXCORNER\s+WIDTH\s+0(?:\.0*)?\s+SPACING\s+([\d.]+)\s*;", block)
            if not rule or float(rule.group(1)) <= float(words[1]):
                raise DefError(f"layer {layer}: no plain convex-corner rule wider than its spacing")
            output += [" SPACINGTABLE", " PARALLELRUNLENGTH 0.0 0.001",
                       f" WIDTH 0.0 {rule.group(1)} {words[1]} ;"]
            changed.append(layer)
            continue
        output.append(line)
    if sorted(changed) != sorted(arguments.layer):
        raise DefError(f"layers without a plain spacing line: {sorted(set(arguments.layer) - set(changed))}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"eco_def: corner spacing as a parallel-run table on {' '.join(changed)} in {arguments.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold", help="make every net but the changed ones special")
    hold_parser.add_argument("--tech-lef", required=True)
    hold_parser.add_argument("--changed", required=True, help="file with one changed net a line")
    hold_parser.add_argument("--free", help="file with one held neighbour a line, whose wires are dropped")
    hold_parser.add_argument("--cells", help="the ECO's cell list; held nets that cross an added or resized cell are freed")
    hold_parser.add_argument("--cell-lef", action="append", default=[], help="cell LEF, once for each")
    hold_parser.add_argument("--crossing", help="file to write the held nets freed for crossing a cell to")
    hold_parser.add_argument("--regular", help="file with held nets to read as routed regular nets, one a line")
    hold_parser.add_argument("patched_def")
    hold_parser.add_argument("scratch_def")
    routes_parser = commands.add_parser("routes", help="write the routed nets' wires as Tcl")
    routes_parser.add_argument("--nets", help="file with one net a line: write only these")
    routes_parser.add_argument("routed_def")
    routes_parser.add_argument("routes")
    corners_parser = commands.add_parser("corners", help="corner-spacing conflicts of routed against held wires")
    corners_parser.add_argument("--tech-lef", required=True)
    corners_parser.add_argument("--report", required=True, help="file for one conflict a line")
    corners_parser.add_argument("--redo", required=True, help="file for the nets of the conflicts, one a line")
    corners_parser.add_argument("--partners", required=True, help="file to add the conflicts' held nets to")
    corners_parser.add_argument("--session", required=True, help="file with the nets that the session routed; "
                                "other nets of the routed DEF count as routed only where their wires changed")
    corners_parser.add_argument("--moved", required=True, help="file for the held nets whose wires the session changed")
    corners_parser.add_argument("base_def", help="the DEF that the scratch session was made from")
    corners_parser.add_argument("routed_def", help="the scratch session's routed DEF")
    merge_parser = commands.add_parser("merge", help="put the routed nets' wires into the base DEF")
    merge_parser.add_argument("base_def")
    merge_parser.add_argument("routed_def")
    merge_parser.add_argument("merged_def")
    lef_parser = commands.add_parser("scratch-lef", help="technology LEF with corner spacing as a parallel-run table")
    lef_parser.add_argument("--tech-lef", required=True)
    lef_parser.add_argument("--layer", action="append", required=True, help="layer to change, once for each")
    lef_parser.add_argument("output")
    arguments = parser.parse_args()
    if arguments.command == "hold" and arguments.cells and not (arguments.cell_lef and arguments.crossing):
        parser.error("--cells needs --cell-lef and --crossing")
    {"hold": hold, "routes": routes, "corners": corners, "merge": merge,
     "scratch-lef": scratch_lef}[arguments.command](arguments)


if __name__ == "__main__":
    try:
        main()
    except (DefError, StopIteration, ValueError, KeyError) as error:
        sys.exit(f"eco_def: {error!r}")
