#!/usr/bin/env python3
"""Power summary and per-instance table of one flow-power report, with the sign-off macro additions."""

import argparse
import json
import re
import sys
import tomllib

GROUPS = [("clock", "Clock"), ("sequential", "Sequential"), ("combinational", "Combinational"),
          ("macro", "Macro"), ("pad", "Pad")]
KINDS = ["internal", "switching", "leakage", "total"]
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


def fail(text):
    sys.exit(f"flow-power: FAIL {text}")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def macro_additions(config_path):
    """[power] macro_mw of a sign-off configuration and the files that it includes, in mW."""
    additions = {}
    pending = [config_path]
    while pending:
        path = pending.pop()
        try:
            with open(path, "rb") as handle:
                config = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"cannot read {path}: {error}")
        included = config.get("include", [])
        pending += [included] if isinstance(included, str) else included
        additions.update(config.get("power", {}).get("macro_mw", {}))
    return additions


def annotation(path):
    counts = {}
    for line in read_lines(path):
        if not line.strip():
            continue
        match = re.fullmatch(r"\s*(\w+)\s+(\d+)\s*", line)
        if not match:
            fail(f"{path}: line not understood: {line}")
        counts[match.group(1)] = int(match.group(2))
    if "saif" not in counts:
        fail(f"{path}: no pin has an activity from the workload")
    return counts


def instances(path, masters_path):
    masters = {}
    for line in read_lines(masters_path):
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"{masters_path}: line not understood: {line}")
        masters[fields[0]] = fields[1]
    table = []
    started = False
    for line in read_lines(path):
        if re.fullmatch(r"\s*Internal\s+Switching\s+Leakage\s+Total\s*", line) \
                or re.fullmatch(r"\s*Power\s+Power\s+Power\s+Power \(Watts\)\s*", line) or not line.strip():
            continue
        if re.fullmatch(r"-+", line.strip()):
            started = True
            continue
        match = re.fullmatch(rf"\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)\s*", line)
        if not started or not match:
            fail(f"{path}: line not understood: {line}")
        name = re.sub(r"\\(.)", r"\1", match.group(5))
        if name not in masters:
            fail(f"{path}: instance {name} is not in {masters_path}")
        table.append((name, masters[name], [float(match.group(index)) for index in range(1, 5)]))
    if len(table) != len(masters):
        fail(f"{path} has {len(table)} instances, the design {len(masters)}")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="folder of power.tcl's reports")
    parser.add_argument("--config", required=True, help="sign-off configuration with [power] macro_mw")
    parser.add_argument("--window", nargs=2, type=float, required=True, metavar=("FROM_NS", "TO_NS"))
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--minimum-annotated", type=float, default=95.0, help="percent of pins")
    arguments = parser.parse_args()
    report = arguments.report

    # Groups
    try:
        with open(f"{report}/power.json") as handle:
            groups = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read {report}/power.json: {error}")
    figures = {}
    for key, name in GROUPS + [("total", "Total")]:
        if name not in groups or any(kind not in groups[name] for kind in KINDS):
            fail(f"{report}/power.json has no complete {name} group")
        figures[key] = {kind: 1e3 * groups[name][kind] for kind in KINDS}

    # Macro additions
    additions = macro_additions(arguments.config)
    table = instances(f"{report}/instances.txt", f"{report}/masters.tsv")
    added = {master: 0 for master in additions}
    for _, master, _ in table:
        if master in additions:
            added[master] += 1
    for master, count in added.items():
        if not count:
            fail(f"{arguments.config} adds power to {master}, which the design does not have")
    added_mw = sum(additions[master] * count for master, count in added.items())
    macro_mw = figures["macro"]["total"] + added_mw
    total_mw = figures["total"]["total"] + added_mw
    logic_mw = total_mw - macro_mw

    # Annotation
    counts = annotation(f"{report}/annotation.txt")
    pins = sum(counts.values())
    annotated = 100.0 * counts["saif"] / pins

    with open(f"{report}/instances.tsv", "w") as handle:
        handle.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\tadded_w\ttotal_w\n")
        for name, master, (internal, switching, leakage, total) in table:
            extra = 1e-3 * additions.get(master, 0.0)
            handle.write(f"{name}\t{master}\t{internal:.6e}\t{switching:.6e}\t{leakage:.6e}\t{extra:.6e}\t"
                         f"{total + extra:.6e}\n")

    settings = dict(line.split(" ", 1) for line in read_lines(f"{report}/settings.txt"))
    lines = [
        f"database      {settings['database']}",
        f"parasitics    {settings['parasitics']}, TT Liberty",
        f"clocks        {settings['clocks']}",
        f"workload      {arguments.window[0]} to {arguments.window[1]} ns at a core period of {arguments.period} ns",
        f"annotated     {counts['saif']} of {pins} pins ({annotated:.2f}%) from the workload",
        "",
        f"{'group':<16}{'internal':>10}{'switching':>11}{'leakage':>10}{'total':>10}  (mW)",
    ]
    for key, _ in GROUPS[:4]:
        row = figures[key]
        lines.append(f"{key:<16}" + "".join(f"{row[kind]:>{width}.3f}" for kind, width in
                                          zip(KINDS, (10, 11, 10, 10))))
    lines.append(f"{'macro additions':<16}{'':>31}{added_mw:>10.3f}")
    lines.append(f"{'total':<16}{figures['total']['internal']:>10.3f}{figures['total']['switching']:>11.3f}"
                 f"{figures['total']['leakage']:>10.3f}{total_mw:>10.3f}")
    lines += ["", f"macro power   {macro_mw:.3f} mW ({', '.join(f'{count} x {master} + {additions[master]} mW' for master, count in added.items())})",
              f"logic power   {logic_mw:.3f} mW (total less macro power)"]
    with open(f"{report}/summary.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(f"flow-power: {line}" if line else "flow-power:" for line in lines))

    if annotated < arguments.minimum_annotated:
        fail(f"{annotated:.2f}% of pins have a workload activity, fewer than {arguments.minimum_annotated}% "
             f"(see {report}/unannotated.txt)")


if __name__ == "__main__":
    main()
