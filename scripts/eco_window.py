#!/usr/bin/env python3
"""Scratch DEF of a routing ECO cut down to a window around the nets to route. Cells, held wires
and supply wires that reach into the window are kept, and routing blockages cover the rest of the
die, so that a router session reads a small part of the layout."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_def import (DefError, component_places, layer_widths, lef_vias, net_entries, parse_net,  # noqa: E402
                     placed_rects, read_lines, read_names, rule_widths, section, special_shapes, unrouted_entry)


def macro_pins(lef_paths, units):
    """Size and the bounding box of each pin of each cell or macro, in database units."""
    macros = {}
    for path in lef_paths:
        macro = None
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macro = macros.setdefault(name, {"size": None, "pins": {}})
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "OBS":
                    pin = None
                elif words[0] == "RECT" and pin:
                    values = [word for word in words[1:] if word != ";"]
                    if values[0] == "MASK":
                        values = values[2:]
                    box = tuple(round(float(value) * units) for value in values[:4])
                    old = macro["pins"].get(pin)
                    macro["pins"][pin] = box if old is None else (
                        min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    macro = None
    return macros


def entry_groups(lines, name):
    """The entries of a DEF section, each a list of lines, with the section's bounds."""
    start, end = section(lines, name)
    entries = []
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            entries.append([line])
        elif entries:
            entries[-1].append(line)
        else:
            raise DefError(f"{name}: line before the first entry: {line[:80]}")
    return start, end, entries


def via_extents(lines, tech_lef, units):
    """Half-extents of every via that the DEF's wires use, from the DEF's VIAS and the LEF."""
    extents = {}
    for via, rects in lef_vias(tech_lef, units).items():
        if rects:
            extents[via] = (max(max(abs(r[1]), abs(r[3])) for r in rects),
                            max(max(abs(r[2]), abs(r[4])) for r in rects))
    if any(line.startswith("VIAS ") for line in lines):
        start, end, entries = entry_groups(lines, "VIAS")
        for entry in entries:
            words = " ".join(entry).replace(";", " ").split()
            name = words[1]
            if "ROWCOL" in words:
                cut = [int(value) for value in words[words.index("CUTSIZE") + 1:words.index("CUTSIZE") + 3]]
                space = [int(value) for value in words[words.index("CUTSPACING") + 1:words.index("CUTSPACING") + 3]]
                enclosure = [int(value) for value in words[words.index("ENCLOSURE") + 1:words.index("ENCLOSURE") + 5]]
                rows, columns = (int(value) for value in words[words.index("ROWCOL") + 1:words.index("ROWCOL") + 3])
                width = columns * cut[0] + (columns - 1) * space[0]
                height = rows * cut[1] + (rows - 1) * space[1]
                extents[name] = (width // 2 + max(enclosure[0], enclosure[2]) + 1,
                                 height // 2 + max(enclosure[1], enclosure[3]) + 1)
            else:
                points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", " ".join(entry))]
                if not points:
                    raise DefError(f"via {name} not understood")
                extents[name] = (max(abs(x) for x, y in points), max(abs(y) for x, y in points))
    return extents


def statement_box(statement, extents):
    """Bounding box of a special wire statement: layer width points [via]."""
    words = statement.split()
    points = [(int(a), int(b)) for a, b in re.findall(r"\( (-?\d+) (-?\d+)(?: -?\d+)? \)", statement)]
    if not points:
        raise DefError(f"special wire not understood: {statement[:80]}")
    half = int(words[1]) // 2 + 1
    for extension in re.findall(r"\( -?\d+ -?\d+ (-?\d+) \)", statement):
        half = max(half, int(extension) + 1)
    box = [min(p[0] for p in points) - half, min(p[1] for p in points) - half,
           max(p[0] for p in points) + half, max(p[1] for p in points) + half]
    if not words[-1].endswith(")"):
        if words[-1] not in extents:
            raise DefError(f"via {words[-1]} has no extent")
        ex, ey = extents[words[-1]]
        box = [min(box[0], points[-1][0] - ex), min(box[1], points[-1][1] - ey),
               max(box[2], points[-1][0] + ex), max(box[3], points[-1][1] + ey)]
    return box


class Window:
    """Grid squares of one micron within a margin of the terminal box of each net to route. Cells
    and wires that reach into the window grown by `keep` squares stay in the scratch DEF."""

    def __init__(self, lines, regular, lef_paths, units, margin, keep):
        self.grid = units
        die = [int(value) for value in re.findall(r"-?\d+", next(line for line in lines if line.startswith("DIEAREA")))]
        self.die = (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))
        self.macros = macro_pins(lef_paths, units)
        self.places = component_places(lines)
        pins = {}
        start, end, entries = entry_groups(lines, "PINS")
        for entry in entries:
            text = " ".join(entry)
            match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
            if match:
                pins[entry[0].split()[1].replace("\\", "")] = (int(match.group(1)), int(match.group(2)))
        self.boxes = []
        for entry in regular:
            text = " ".join(entry)
            boxes = []
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0]):
                if inst == "PIN":
                    if pin.replace("\\", "") not in pins:
                        raise DefError(f"pin {pin} of {entry[0].split()[1]} has no place")
                    x, y = pins[pin.replace("\\", "")]
                    boxes.append((x, y, x, y))
                    continue
                name = inst.replace("\\", "")
                if name not in self.places:
                    raise DefError(f"cell {inst} of {entry[0].split()[1]} has no place")
                master, x, y, orient = self.places[name]
                if master not in self.macros or self.macros[master]["size"] is None:
                    raise DefError(f"cell {master} is not in the LEFs given")
                box = self.macros[master]["pins"].get(pin.replace("\\", ""))
                if box is None:
                    raise DefError(f"pin {pin} of cell {master} is not in its LEF")
                boxes.append(placed_rects({"size": self.macros[master]["size"], "rects": [("", *box)]}, x, y, orient)[0][1:])
            if not boxes:
                raise DefError(f"net {entry[0].split()[1]} to route has no terminals")
            self.boxes.append((min(box[0] for box in boxes), min(box[1] for box in boxes),
                               max(box[2] for box in boxes), max(box[3] for box in boxes)))
        self.window = self.squares(margin)
        self.kept = set()
        for i, j in self.window:
            for di in range(-keep, keep + 1):
                for dj in range(-keep, keep + 1):
                    self.kept.add((i + di, j + dj))

    def squares(self, margin):
        margin = round(margin * self.grid)
        squares = set()
        for x1, y1, x2, y2 in self.boxes:
            x1, y1, x2, y2 = x1 - margin, y1 - margin, x2 + margin, y2 + margin
            for i in range(max(x1, self.die[0]) // self.grid, min(x2, self.die[2] - 1) // self.grid + 1):
                for j in range(max(y1, self.die[1]) // self.grid, min(y2, self.die[3] - 1) // self.grid + 1):
                    squares.add((i, j))
        return squares

    def bounds(self):
        columns = [i for i, j in self.window]
        rows = [j for i, j in self.window]
        return min(columns), min(rows), max(columns) + 1, max(rows) + 1

    def keeps(self, x1, y1, x2, y2):
        for i in range(x1 // self.grid, x2 // self.grid + 1):
            for j in range(y1 // self.grid, y2 // self.grid + 1):
                if (i, j) in self.kept:
                    return True
        return False

    def keeps_cell(self, name):
        master, x, y, orient = self.places[name]
        if master not in self.macros or self.macros[master]["size"] is None:
            raise DefError(f"cell {master} is not in the LEFs given")
        width, height = self.macros[master]["size"]
        return self.keeps(x, y, x + width, y + height)

    def inside(self, entry):
        """Whether every cell of a net's entry is kept."""
        text = " ".join(entry).split("+")[0]
        return all(inst == "PIN" or self.keeps_cell(inst.replace("\\", ""))
                   for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text))

    def blockages(self, layers):
        """Rectangles that cover the die outside the window, one set for each layer."""
        columns = range(self.die[0] // self.grid, (self.die[2] - 1) // self.grid + 1)
        runs_by_row = []
        for j in range(self.die[1] // self.grid, (self.die[3] - 1) // self.grid + 1):
            runs = []
            start = None
            for i in columns:
                if (i, j) not in self.window:
                    if start is None:
                        start = i
                elif start is not None:
                    runs.append((start, i))
                    start = None
            if start is not None:
                runs.append((start, columns[-1] + 1))
            runs_by_row.append((j, tuple(runs)))
        rects = []
        open_runs = {}
        previous = None
        for j, runs in runs_by_row + [(None, ())]:
            for run in list(open_runs):
                if run not in runs:
                    rects.append((run[0], open_runs.pop(run), run[1], j if j is not None else previous + 1))
            for run in runs:
                open_runs.setdefault(run, j)
            previous = j
        output = []
        for layer in layers:
            for i1, j1, i2, j2 in rects:
                box = (max(i1 * self.grid, self.die[0]), max(j1 * self.grid, self.die[1]),
                       min(i2 * self.grid, self.die[2]), min(j2 * self.grid, self.die[3]))
                output.append(f"    - LAYER {layer} RECT ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} ) ;")
        return output


def cropped_special(net, widths, rules, window, extents):
    """A held net as special wires, with only the cells and wires that reach into the window."""
    connections = [connection for connection in net["connections"]
                   if connection.split()[1] == "PIN" or window.keeps_cell(connection.split()[1].replace("\\", ""))]
    statements, rects = special_shapes(net, widths, rules)
    statements = [statement for statement in statements if window.keeps(*statement_box(statement, extents))]
    rects = [rect for rect in rects if window.keeps(*[int(value) for value in re.findall(r"-?\d+", rect)][-4:])]
    if not statements and not rects:
        return None
    lines = [f"    - {net['name']} " + " ".join(connections + net["options"])]
    for number, statement in enumerate(statements):
        lines.append(("      + ROUTED " if number == 0 else "      NEW ") + statement)
    lines.extend("      " + rect for rect in rects)
    lines[-1] += " ;"
    return lines


def cropped_supply(entry_lines, window, extents):
    """A supply net's entry with only the wires that reach into the window."""
    head = []
    statements = []
    for line in entry_lines:
        stripped = line.strip()
        if stripped.startswith("+ ROUTED ") or stripped.startswith("NEW "):
            statements.append(stripped.split(" ", 2)[2] if stripped.startswith("+ ROUTED ") else stripped[4:])
        elif statements:
            statements[-1] += " " + stripped
        else:
            head.append(line)
    ending = ""
    if statements and statements[-1].rstrip().endswith(";"):
        statements[-1] = statements[-1].rstrip()[:-1].rstrip()
        ending = " ;"
    elif head and head[-1].rstrip().endswith(";"):
        return entry_lines
    kept = []
    for statement in statements:
        words = statement.split()
        width = int(words[1])
        points = [(int(a), int(b)) for a, b in re.findall(r"\( (-?\d+) (-?\d+)(?: -?\d+)? \)", statement)]
        if not points:
            raise DefError(f"supply wire not understood: {statement[:80]}")
        half = width // 2 + 1
        x1 = min(p[0] for p in points) - half
        y1 = min(p[1] for p in points) - half
        x2 = max(p[0] for p in points) + half
        y2 = max(p[1] for p in points) + half
        last = words[-1]
        if not last.endswith(")"):
            if last not in extents:
                raise DefError(f"via {last} of a supply wire has no extent")
            ex, ey = extents[last]
            x1, y1 = min(x1, points[-1][0] - ex), min(y1, points[-1][1] - ey)
            x2, y2 = max(x2, points[-1][0] + ex), max(y2, points[-1][1] + ey)
        if window.keeps(x1, y1, x2, y2):
            kept.append(statement)
    output = list(head)
    for number, statement in enumerate(kept):
        output.append(("      + ROUTED " if number == 0 else "      NEW ") + statement)
    output[-1] += ending if kept else " ;"
    return output


def hold(arguments):
    changed = read_names(arguments.changed)
    freed = read_names(arguments.free) if arguments.free else set()
    changed |= freed
    lines = read_lines(arguments.patched_def)
    units = int(next(line.split()[3] for line in lines if line.startswith("UNITS DISTANCE MICRONS")))
    widths = layer_widths(arguments.tech_lef, units)
    rules = {}
    if any(line.startswith("NONDEFAULTRULES ") for line in lines):
        start, end = section(lines, "NONDEFAULTRULES")
        rules = rule_widths(lines[start + 1:end])
    entries = net_entries(lines)

    # Nets to route
    regular = []
    held = []
    found = set()
    for entry in entries:
        net = parse_net(" ".join(entry))
        name = net["name"].replace("\\", "")
        if name in freed:
            regular.append(unrouted_entry(net))
            found.add(name)
        elif name in changed:
            if net["routing"]:
                raise DefError(f"changed net {net['name']} still has wires")
            regular.append(entry)
            found.add(name)
        else:
            held.append((entry, net))
    missing = changed - found
    if missing:
        raise DefError(f"{len(missing)} changed nets are not in the DEF, first {sorted(missing)[0]}")
    window = Window(lines, regular, [arguments.tech_lef] + arguments.cell_lef, units, arguments.margin, arguments.keep)
    extents = via_extents(lines, arguments.tech_lef, units)

    # Held nets
    # Those named in the regular list whose cells are all kept are read as routed regular nets, so
    # that the router checks every rule against their wires, corner spacing too. The rest are
    # special wires, cut to the window.
    partners = read_names(arguments.regular) - changed if arguments.regular else set()
    special = []
    near = 0
    for entry, net in held:
        name = net["name"].replace("\\", "")
        if name in partners and net["routing"] and window.inside(entry):
            regular.append(entry)
            near += 1
        elif net["routing"]:
            cropped = cropped_special(net, widths, rules, window, extents)
            if cropped is not None:
                special.append(cropped)

    # Cells, pins, supply wires and blockages of the window
    # A pin stays only with its net, since read_def would make an unrouted net of it otherwise.
    included = {entry[0].split()[1].replace("\\", "") for entry in regular + special}
    component_start, component_end, components = entry_groups(lines, "COMPONENTS")
    kept = [entry for entry in components if window.keeps_cell(entry[0].split()[1].replace("\\", ""))]
    pin_start, pin_end, pin_entries = entry_groups(lines, "PINS")
    kept_pins = []
    for entry in pin_entries:
        match = re.search(r"\+ NET (\S+)", " ".join(entry))
        if match is None:
            raise DefError(f"pin entry without a net: {entry[0][:80]}")
        if "+ SPECIAL" in " ".join(entry) or match.group(1).replace("\\", "") in included:
            kept_pins.append(entry)
    if component_end > pin_start:
        raise DefError("the DEF's PINS come before its COMPONENTS")
    output = lines[:component_start]
    output.append(f"COMPONENTS {len(kept)} ;")
    for entry in kept:
        output.extend(entry)
    output.extend(lines[component_end:pin_start])
    output.append(f"PINS {len(kept_pins)} ;")
    for entry in kept_pins:
        output.extend(entry)
    component_end = pin_end
    special_start, special_end = section(lines, "SPECIALNETS")
    added = window.blockages(arguments.block_layer)
    if not any(line.startswith("BLOCKAGES ") for line in lines):
        output.extend(lines[component_end:special_start])
        output.append(f"BLOCKAGES {len(added)} ;")
        output.extend(added)
        output.append("END BLOCKAGES")
    else:
        blockage_start, blockage_end, blockages = entry_groups(lines, "BLOCKAGES")
        output.extend(lines[component_end:blockage_start])
        output.append(f"BLOCKAGES {len(blockages) + len(added)} ;")
        output.extend(lines[blockage_start + 1:blockage_end])
        output.extend(added)
        output.extend(lines[blockage_end:special_start])
    supply_start, supply_end, supplies = entry_groups(lines, "SPECIALNETS")
    output.append(f"SPECIALNETS {len(supplies) + len(special)} ;")
    for entry in supplies:
        output.extend(cropped_supply(entry, window, extents))
    for entry in special:
        output.extend(entry)
    start, end = section(lines, "NETS")
    output.extend(lines[special_end:start])
    output.append(f"NETS {len(regular)} ;")
    for entry in regular:
        output.extend(entry)
    output.extend(lines[end:])
    with open(arguments.scratch_def, "w") as handle:
        handle.write("\n".join(output))

    x1, y1, x2, y2 = window.bounds()
    summary = (f"window {len(window.window)} square microns in x {x1} to {x2} um, y {y1} to {y2} um: "
               f"{len(kept)} of {len(components)} cells, {len(special)} held nets as special wires, "
               f"{near} as routed regular nets, {len(regular) - near} to route")
    if arguments.windows:
        with open(arguments.windows, "a") as handle:
            handle.write(summary + "\n")
    print(f"eco_window: {summary}")


def merge(arguments):
    """The base DEF with the wires of the named nets from the routed DEF."""
    names = read_names(arguments.nets)
    routed = {}
    for entry in net_entries(read_lines(arguments.routed_def)):
        name = entry[0].split()[1].replace("\\", "")
        if name in names:
            routed[name] = entry
    if set(routed) != names:
        raise DefError(f"{len(names - set(routed))} nets to merge are not in the routed DEF, "
                       f"first {sorted(names - set(routed))[0]}")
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
    print(f"eco_window: wires of {replaced} nets merged into the base DEF")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold", help="scratch DEF of the window around the nets to route")
    hold_parser.add_argument("--tech-lef", required=True)
    hold_parser.add_argument("--cell-lef", action="append", default=[], help="cell or macro LEF, once for each")
    hold_parser.add_argument("--changed", required=True, help="file with one changed net a line")
    hold_parser.add_argument("--free", help="file with one held neighbour a line, whose wires are dropped")
    hold_parser.add_argument("--regular", help="file with held nets to read as routed regular nets, one a line")
    hold_parser.add_argument("--margin", type=float, required=True, help="microns around each net's terminals")
    hold_parser.add_argument("--keep", type=int, default=2, help="squares beyond the window whose cells and wires stay")
    hold_parser.add_argument("--block-layer", action="append", required=True, help="layer blocked outside the window")
    hold_parser.add_argument("--windows", help="file to add the window's summary to")
    hold_parser.add_argument("patched_def")
    hold_parser.add_argument("scratch_def")
    merge_parser = commands.add_parser("merge", help="put the named nets' wires into the base DEF")
    merge_parser.add_argument("--nets", required=True, help="file with one net a line")
    merge_parser.add_argument("base_def")
    merge_parser.add_argument("routed_def")
    merge_parser.add_argument("merged_def")
    arguments = parser.parse_args()
    try:
        hold(arguments) if arguments.command == "hold" else merge(arguments)
    except DefError as error:
        print(f"eco_window: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
