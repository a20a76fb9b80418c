"""Zero-delay SystemVerilog models of kit cells, from their Liberty functions"""

import gzip
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\[\s\S])*"|[A-Za-z0-9_.\-\[\]!*+^&|\']+|[{}():;,]|\\\n|\n|[^\s]')


def fail(text):
    sys.exit(f"flow-power: FAIL cell models: {text}")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def parse_group(tokens, position):
    """Parse the body of a group after its '{' into (attributes, groups), return the end."""
    attributes = {}
    groups = []
    while True:
        token = tokens[position]
        if token == "}":
            return attributes, groups, position + 1
        if token in ("\\\n", "\n"):
            position += 1
            continue
        name = token
        following = tokens[position + 1]
        if following == ":":
            value = []
            position += 2
            # A simple attribute may end at the line's end without a semicolon.
            while tokens[position] not in (";", "\n"):
                if tokens[position] != "\\\n":
                    value.append(tokens[position])
                position += 1
            attributes[name] = " ".join(value).strip('"')
            position += 1
        elif following == "(":
            arguments = []
            position += 2
            while tokens[position] != ")":
                if tokens[position] not in (",", "\\\n", "\n"):
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            following = position
            while tokens[following] == "\n":
                following += 1
            if tokens[following] == "{":
                body_attributes, body_groups, position = parse_group(tokens, following + 1)
                groups.append((name, arguments, body_attributes, body_groups))
            elif tokens[position] in (";", "\n"):
                position += 1
            else:
                fail(f"unexpected '{tokens[position]}' after {name}({', '.join(arguments)})")
        else:
            fail(f"unexpected '{following}' after '{name}'")


def cell_blocks(text, wanted):
    """Yield (name, body text) for each wanted cell of one Liberty file."""
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.MULTILINE):
        name = match.group(1)
        if name not in wanted:
            continue
        depth = 1
        position = match.end()
        braces = re.compile(r"[{}]")
        while depth:
            brace = braces.search(text, position)
            if brace is None:
                fail(f"cell {name} has no closing brace")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield name, text[match.end():position]


def expression(text, cell):
    """Liberty Boolean function to a SystemVerilog expression."""
    if re.search(r"[^A-Za-z0-9_ ()!*+^&|']", text):
        fail(f"{cell}: function '{text}' has an operator that is not handled")
    if "'" in text:
        fail(f"{cell}: function '{text}' uses a postfix complement, which is not handled")
    result = text.replace("!", "~").replace("*", "&").replace("+", "|")
    result = re.sub(r"\b[01]\b", lambda constant: "1'b" + constant.group(), result)
    if re.search(r"[A-Za-z0-9_)]\s+[A-Za-z(~]", result):
        fail(f"{cell}: function '{text}' uses an implied AND, which is not handled")
    return result


def edge(text, cell, role):
    """A clock, clear or preset condition of one pin, as an event and its active test."""
    match = re.fullmatch(r"\s*\(?\s*(!?)\s*(\w+)\s*\)?\s*", text)
    if not match:
        fail(f"{cell}: {role} '{text}' is not a single pin")
    inverted, pin = match.groups()
    if inverted:
        return f"negedge {pin}", f"!{pin}"
    return f"posedge {pin}", pin


def cell_model(name, attributes, groups):
    pins = []
    lines = []
    for group, arguments, body, _ in groups:
        if group == "pin":
            direction = body.get("direction")
            if direction == "internal":
                continue
            if direction not in ("input", "output"):
                fail(f"{name}: pin {arguments[0]} has direction {direction}")
            pins.append((arguments[0], direction, body))
        elif group == "bus":
            fail(f"{name}: bus pins are not handled")

    # Storage
    state = set()
    complements = {}
    for group, arguments, body, _ in groups:
        if group == "ff":
            output, complement = arguments
            state.update(arguments)
            lines.append(f"  logic {output};")
            clock_event, _ = edge(body["clocked_on"], name, "clocked_on")
            events = [clock_event]
            branches = []
            clear = body.get("clear")
            preset = body.get("preset")
            if clear and preset:
                if body.get("clear_preset_var1") not in ("L", "H"):
                    fail(f"{name}: clear and preset together give '{body.get('clear_preset_var1')}'")
                both = "1'b0" if body["clear_preset_var1"] == "L" else "1'b1"
                clear_event, clear_test = edge(clear, name, "clear")
                preset_event, preset_test = edge(preset, name, "preset")
                events += [clear_event, preset_event]
                branches += [(f"{clear_test} && {preset_test}", both), (clear_test, "1'b0"), (preset_test, "1'b1")]
            elif clear or preset:
                event, test = edge(clear or preset, name, "clear" if clear else "preset")
                events.append(event)
                branches.append((test, "1'b0" if clear else "1'b1"))
            next_state = expression(body["next_state"], name)
            lines.append(f"  always_ff @({' or '.join(events)}) begin")
            keyword = "if"
            for test, value in branches:
                lines.append(f"    {keyword} ({test}) {output} <= {value};")
                keyword = "else if"
            if branches:
                lines.append(f"    else {output} <= {next_state};")
            else:
                lines.append(f"    {output} <= {next_state};")
            lines.append("  end")
            complements[complement] = output
        elif group in ("latch", "statetable", "pin", "bus", "pg_pin", "leakage_power", "test_cell"):
            continue
        else:
            fail(f"{name}: group {group} is not handled")
    if any(group == "latch" for group, *_ in groups):
        fail(f"{name}: latch groups are not handled")

    # Clock gate
    gating = attributes.get("clock_gating_integrated_cell")
    if gating:
        roles = {}
        for pin, _, body in pins:
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if body.get(role) == "true":
                    roles[role] = pin
        if gating == "latch_posedge_precontrol" and len(roles) == 4:
            enable = f"{roles['clock_gate_enable_pin']} | {roles['clock_gate_test_pin']}"
        elif gating == "latch_posedge" and len(roles) == 3:
            enable = roles["clock_gate_enable_pin"]
        else:
            fail(f"{name}: clock gate kind {gating} with pins {roles} is not handled")
        clock = roles["clock_gate_clock_pin"]
        lines.append("  logic enable_latched;")
        lines.append("  always_latch begin")
        lines.append(f"    if (!{clock}) begin")
        lines.append(f"      enable_latched = {enable};")
        lines.append("    end")
        lines.append("  end")
        lines.append(f"  assign {roles['clock_gate_out_pin']} = {clock} & enable_latched;")
    elif any(group == "statetable" for group, *_ in groups):
        fail(f"{name}: a statetable outside a clock gate is not handled")

    # Outputs
    declared = set()
    for pin, direction, body in pins:
        if direction != "output" or (gating and body.get("clock_gate_out_pin") == "true"):
            continue
        function = body.get("function")
        if function is None:
            fail(f"{name}: output {pin} has no function")
        used = set(re.findall(r"[A-Za-z_]\w*", function))
        unknown = used - {p for p, _, _ in pins} - state
        if unknown:
            fail(f"{name}: output {pin} reads {sorted(unknown)}, which the cell does not define")
        for complement in sorted(used & set(complements) - declared):
            lines.append(f"  wire {complement} = ~{complements[complement]};")
            declared.add(complement)
        lines.append(f"  assign {pin} = {expression(function, name)};")

    ports = ", ".join(f"{direction} logic {pin}" for pin, direction, _ in pins)
    model = [f"module {name} ({ports});"] + lines + ["endmodule", ""]
    return model, [(pin, direction) for pin, direction, _ in pins]


def cell_models(masters, liberty_files):
    """The model text and the pins with their directions of each master, from the first file that has it."""
    models = {}
    for path in liberty_files:
        text = read_text(path)
        for name, body in cell_blocks(text, set(masters) - set(models)):
            tokens = TOKEN.findall(body)
            attributes, groups, _ = parse_group(tokens, 0)
            models[name] = cell_model(name, attributes, groups)
    missing = sorted(set(masters) - set(models))
    if missing:
        fail(f"{len(missing)} masters have no Liberty cell: {' '.join(missing[:10])}")
    return models


def write_models(models, path):
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/flow_power/activity.py from the kit's Liberty\n")
        handle.write("// verilator lint_off DECLFILENAME\n")
        for name in sorted(models):
            handle.write("\n".join(models[name][0]) + "\n")
