#!/usr/bin/env python3
"""Flow-power figures against a sign-off run's power figures, by group, kind and cell class."""

import argparse
import json
import re
import sys

CLASSES = [("macros", r"^fake"), ("flops", r"^(DFF|SDF)"), ("clock gates", r"^ICG"), ("buffers", r"^(BUF|HB)"),
           ("inverters", r"^INV"), ("ties", r"^TIE"), ("fill and taps", r"^(DECAP|FILLER|TAPCELL)"), ("logic", r"")]


def fail(text):
    sys.exit(f"correlate: FAIL {text}")


def read_table(path, added_column):
    """Instance, class and Liberty power in mW of a per-instance table."""
    table = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        for number, line in enumerate(handle, 2):
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            try:
                total = float(fields["total_w"]) - (float(fields["added_w"]) if added_column else 0.0)
                kinds = [float(fields[kind]) for kind in ("internal_w", "switching_w", "leakage_w")]
            except (KeyError, ValueError):
                fail(f"{path}:{number}: line not understood")
            cell_class = next(name for name, pattern in CLASSES if re.match(pattern, fields["cell"]))
            table[fields["instance"]] = (cell_class, 1e3 * total, [1e3 * kind for kind in kinds])
    return table


def row(name, reference, measured):
    difference = measured - reference
    share = f"{100.0 * difference / reference:+.2f}%" if abs(reference) >= 0.001 else ""
    return f"| {name} | {reference:.3f} | {measured:.3f} | {difference:+.3f} | {share} |"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="flow-power report folder")
    parser.add_argument("--signoff", required=True, help="sign-off run folder with report.json and power/")
    arguments = parser.parse_args()

    with open(f"{arguments.signoff}/report.json") as handle:
        figures = json.load(handle)["figures"]
    with open(f"{arguments.report}/power.json") as handle:
        groups = json.load(handle)
    ours = read_table(f"{arguments.report}/instances.tsv", True)
    theirs = read_table(f"{arguments.signoff}/power/instances.tsv", False)
    added = figures["macro_power_mw"] - sum(total for cell_class, total, _ in theirs.values() if cell_class == "macros")
    ours_added = 0.0
    with open(f"{arguments.report}/instances.tsv") as handle:
        handle.readline()
        ours_added = sum(1e3 * float(line.split("\t")[5]) for line in handle)

    lines = ["| figure (mW) | sign-off | flow-power | difference | share |", "|---|---|---|---|---|"]
    for key, name in (("clock", "Clock"), ("sequential", "Sequential"), ("combinational", "Combinational")):
        lines.append(row(key, figures[f"{key}_power_mw"], 1e3 * groups[name]["total"]))
    lines.append(row("macro", figures["macro_power_mw"], 1e3 * groups["Macro"]["total"] + ours_added))
    lines.append(row("total", figures["power_mw"], 1e3 * groups["Total"]["total"] + ours_added))
    lines.append(row("logic (total less macro)", figures["power_mw"] - figures["macro_power_mw"],
                     1e3 * (groups["Total"]["total"] - groups["Macro"]["total"])))
    for kind in ("internal", "switching", "leakage"):
        lines.append(row(kind, figures[f"{kind}_power_mw"], 1e3 * groups["Total"][kind]))
    lines += ["", f"sign-off macro additions {added:.3f} mW, flow-power {ours_added:.3f} mW", ""]

    # Cell classes
    missing = sorted(set(theirs) - set(ours))
    extra = sorted(set(ours) - set(theirs))
    lines += [f"instances: sign-off {len(theirs)}, flow-power {len(ours)}, only in sign-off {len(missing)}, "
              f"only in flow-power {len(extra)}", ""]
    lines += ["| class (mW) | sign-off | flow-power | difference | share |", "|---|---|---|---|---|"]
    for name, _ in CLASSES:
        reference = sum(total for cell_class, total, _ in theirs.values() if cell_class == name)
        measured = sum(total for cell_class, total, _ in ours.values() if cell_class == name)
        lines.append(row(name, reference, measured))

    # Largest differences
    differences = sorted(((ours[name][1] - theirs[name][1], name) for name in set(ours) & set(theirs)),
                         key=lambda item: -abs(item[0]))
    lines += ["", "largest instance differences (mW):"]
    lines += [f"  {difference:+.4f}  {name} ({theirs[name][0]})" for difference, name in differences[:15]]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
