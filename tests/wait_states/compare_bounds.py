#!/usr/bin/env python3
# Wait-state sweep results against the interface's table
import argparse
import re
import sys

TABLE_TITLE = "Wait states of an OKAY transfer"
ROWS = {"register": ("register read", "register write"), "table": ("table read", "table write")}
STARTS = {"after-idle": "after an idle cycle", "back-to-back": "back to back"}


def fail(message):
    print(f"check-wait-states: {message}")
    sys.exit(1)


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    starts = [number for number, line in enumerate(lines) if line.strip() == ".. list-table:: " + TABLE_TITLE]
    if len(starts) != 1:
        fail(f"{path} has {len(starts)} tables titled '{TABLE_TITLE}', not one")

    rows = []
    for line in lines[starts[0] + 1:]:
        if line and not line.startswith(" "):
            break
        text = line.strip()
        if text.startswith("* - "):
            rows.append([text[4:]])
        elif text.startswith("- ") and rows:
            rows[-1].append(text[2:])
        elif text and not text.startswith(":") and rows:
            rows[-1][-1] += " " + text
    if len(rows) < 2:
        fail(f"no rows in the wait-state table of {path}")

    header = [cell.lower() for cell in rows[0]]
    columns = {}
    for start, title in STARTS.items():
        found = [index for index, cell in enumerate(header) if cell == title]
        if len(found) != 1:
            fail(f"the wait-state table of {path} has no single column '{title}'")
        columns[start] = found[0]

    bounds = {}
    for row in rows[1:]:
        label = row[0]
        if "ROUTE_ENTRY" in label:
            name = "table"
        elif label.startswith("Register"):
            name = "register"
        else:
            fail(f"unknown row '{label}' in the wait-state table of {path}")
        for start, column in columns.items():
            cell = row[column] if column < len(row) else ""
            match = re.fullmatch(r"(\d+)(?: to (\d+))?", cell)
            if not match:
                fail(f"cannot read '{cell}' in row '{label}' of the wait-state table of {path}")
            low = int(match.group(1))
            bounds[name, start] = (low, int(match.group(2) or low))
    for name in ROWS:
        for start in STARTS:
            if (name, start) not in bounds:
                fail(f"the wait-state table of {path} has no {name} row")
    return bounds


# Transfer counts by fabric period, access kind, start and wait states
def read_logs(paths):
    counts = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        if "WAIT STATES PASS" not in lines:
            fail(f"{path} does not end in WAIT STATES PASS")
        periods = [re.match(r"sweep: fabric period ([\d.]+) ps", line) for line in lines]
        periods = [float(match.group(1)) for match in periods if match]
        if len(periods) != 1:
            fail(f"no fabric period in {path}")
        for line in lines:
            if not line.startswith("WAITS "):
                continue
            match = re.match(r"WAITS (.+?) +(after-idle|back-to-back) .*by count((?: \d+:\d+)+)", line)
            if not match:
                fail(f"cannot read '{line}' in {path}")
            kind, start = match.group(1), match.group(2)
            for pair in match.group(3).split():
                waits, transfers = (int(value) for value in pair.split(":"))
                key = (periods[0], kind, start, waits)
                counts[key] = counts.get(key, 0) + transfers
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spec")
    parser.add_argument("--specified-ps", type=float, required=True)
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()

    bounds = read_table(arguments.spec)
    counts = read_logs(arguments.logs)
    periods = sorted({key[0] for key in counts})
    if arguments.specified_ps not in periods:
        fail(f"no sweep at the specified fabric period of {arguments.specified_ps:.0f} ps")
    passed = 0
    failed = 0
    # Up to the specified fabric period every count must equal the table's. A longer period lets
    # the acknowledge reach the fabric side one edge early, so a transfer may then take one wait
    # state fewer than the table gives, and never more.
    for period in periods:
        allowance = 1 if period > arguments.specified_ps else 0
        for (name, start), (low, high) in bounds.items():
            seen = {}
            for (kind_period, kind, kind_start, waits), transfers in counts.items():
                if kind_period == period and kind in ROWS[name] and kind_start == start:
                    seen[waits] = seen.get(waits, 0) + transfers
            if not seen:
                fail(f"the sweep at {period:.0f} ps counted no {name} transfer {STARTS[start]}")
            total = sum(seen.values())
            least, most = min(seen), max(seen)
            spread = ", ".join(f"{waits}: {seen[waits]}" for waits in sorted(seen))
            if allowance == 0:
                good = least == low and most == high
                wanted = f"{low} to {high}" if low != high else f"{low}"
            else:
                good = least >= low - allowance and most <= high
                wanted = f"{low - allowance} to {high}"
            passed += good
            failed += not good
            print(f"{'PASS' if good else 'FAIL'} fabric period {period:.0f} ps, {name} {STARTS[start]}: "
                  f"{least} to {most} wait states over {total} transfers ({spread}), allowed {wanted}")
    print(f"check-wait-states: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
