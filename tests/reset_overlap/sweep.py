#!/usr/bin/env python3
# Reset overlap sweep in parallel slices, with the results summed by part
import argparse
import concurrent.futures
import re
import subprocess
import sys

# Sweep sizes
# Part 1 steps the core phase by 10 ps and the core_rst_n fall by 250 ps, part 3 steps the phase
# by 25 ps and the fall through the write's five waiting fabric cycles in 40 steps.
OVERLAP_PHASES = 125
OVERLAP_OFFSETS = 41
OVERLAP_RANDOM = 20000
OVERLAP_COMBINATIONS = 64
CORE_PHASES = 50
CORE_OFFSETS = 40
CORE_RANDOM = 3000
CORE_COMBINATIONS = 16
SLICE = 1000
COMBINATION_SLICE = 8
MECHANISM_TRIALS = 24
MECHANISM_LINES = 12
MECHANISM = "part 2, late samples"
SHOWN = 10

RESULT = re.compile(
    r"RESULT part (\d+), fabric period ([\d.]+) ps, core reset ([\d.]+) ps: (\d+) trials, (\d+) failures, "
    r"(\d+) exit misses (judged|noted), (\d+) ERROR, (\d+) OKAY, (\d+) ignored in fabric reset, (\d+) with late samples$")
KNOWN = re.compile(r"(RESULT |LATE |FAIL |EXIT MISS |combination \d+: |RESET OVERLAP DONE$|- )")
FIELDS = ("trials", "failures", "exit_misses", "error", "okay", "ignored", "late")


def slices(total, size):
    return [(first, min(size, total - first)) for first in range(0, total, size)]


def job_list(arguments):
    jobs = []
    exits = [f"+core_exit_edge={arguments.core_exit_edge}", f"+fabric_exit_edge={arguments.fabric_exit_edge}"]
    name = "part 1, overlapping resets"
    grid = OVERLAP_PHASES * OVERLAP_OFFSETS * 2
    sizes = [f"+phases={OVERLAP_PHASES}", f"+offsets={OVERLAP_OFFSETS}"]
    for first, count in slices(grid + OVERLAP_RANDOM, SLICE):
        jobs.append((f"overlap.{first}", name, ["+part=1", f"+first={first}", f"+trials={count}"] + sizes + exits,
                     count, True))
    for first, count in slices(OVERLAP_COMBINATIONS, COMBINATION_SLICE):
        jobs.append((f"overlap.combination.{first}", name,
                     ["+part=1", f"+combination={first}", f"+combinations={count}"] + exits, -count, True))
    jobs.append(("mechanism", MECHANISM, ["+part=2"] + exits, MECHANISM_TRIALS, True))

    grid = CORE_PHASES * CORE_OFFSETS
    sizes = [f"+phases={CORE_PHASES}", f"+offsets={CORE_OFFSETS}"]
    for period, length in arguments.core_resets:
        name = f"part 3, core reset of {length / 1000:.1f} ns alone at {period / 1000:.2f} ns"
        clocks = [f"+fabric_period_ps={period}", f"+core_reset_ps={length}"] + exits
        judged = period == arguments.specified_ps
        if not judged:
            clocks.append("+exit_unjudged")
        for first, count in slices(grid + CORE_RANDOM, SLICE):
            jobs.append((f"core.{period}.{first}", name,
                         ["+part=3", f"+first={first}", f"+trials={count}"] + sizes + clocks, count, judged))
        for first, count in slices(CORE_COMBINATIONS, COMBINATION_SLICE):
            jobs.append((f"core.{period}.combination.{first}", name,
                         ["+part=3", f"+combination={first}", f"+combinations={count}"] + clocks, -count, judged))
    return jobs


def run(arguments, job):
    log = f"{arguments.logs}/{job[0]}.log"
    with open(log, "w") as output:
        try:
            code = subprocess.run([arguments.binary] + job[2], stdout=output, stderr=subprocess.STDOUT,
                                  timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            return log, f"did not finish in {arguments.timeout} s"
        except OSError as error:
            return log, f"did not start: {error}"
    if code != 0:
        return log, f"ended with code {code}"
    return log, None


# A slice counts only if it ran to its end, printed no line that is not known here, and printed
# exactly one result line that reads. A combination slice runs every late pattern of its points,
# so only its lower bound is known.
def read_slice(job, log, problem):
    text = open(log).read().splitlines()
    unknown = [line for line in text if not KNOWN.match(line)]
    if problem is None and "RESET OVERLAP DONE" not in text:
        problem = "has no end line"
    if problem is None and unknown:
        problem = f"printed '{unknown[0]}'"
    results = [RESULT.match(line) for line in text if line.startswith("RESULT")]
    if problem is None and (len(results) != 1 or results[0] is None):
        problem = "has no single result line that reads"
    if problem is not None:
        return None, problem
    match = results[0]
    counts = dict(zip(FIELDS, (int(match.group(index)) for index in (4, 5, 6, 8, 9, 10, 11))))
    if (match.group(7) == "judged") != job[4]:
        return None, f"has its exit misses {match.group(7)}, against the job"
    expected = job[3]
    if (expected > 0 and counts["trials"] != expected) or (expected < 0 and counts["trials"] < -expected):
        return None, f"ran {counts['trials']} trials, not {abs(expected)}"
    if job[1] == MECHANISM and sum(line.startswith("LATE u_") for line in text) != MECHANISM_LINES:
        return None, f"does not have {MECHANISM_LINES} late-sample lines"
    return counts, None


def broken_text(count):
    return f", {count} slices without a result" if count else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--core-exit-edge", type=int, required=True)
    parser.add_argument("--fabric-exit-edge", type=int, required=True)
    parser.add_argument("--specified-ps", type=int, required=True)
    parser.add_argument("--core-resets", nargs="+", required=True,
                        help="fabric period and minimum core reset, both in ps, as PERIOD:LENGTH")
    arguments = parser.parse_args()
    try:
        arguments.core_resets = [tuple(int(value) for value in entry.split(":")) for entry in arguments.core_resets]
    except ValueError:
        print(f"check-reset-overlap: cannot read the core resets {arguments.core_resets}")
        return 1

    jobs = job_list(arguments)
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        finished = list(pool.map(lambda job: run(arguments, job), jobs))

    parts = {}
    broken = 0
    for job, (log, problem) in zip(jobs, finished):
        counts, problem = read_slice(job, log, problem)
        part = parts.setdefault(job[1], {field: 0 for field in FIELDS} | {"logs": [], "judged": job[4], "broken": 0})
        if problem is not None:
            broken += 1
            part["broken"] += 1
            print(f"FAIL slice {job[0]} {problem} (see {log})")
            continue
        for field in FIELDS:
            part[field] += counts[field]
        part["logs"].append(log)

    failures = 0
    misses = 0
    for name, part in parts.items():
        judged = part["exit_misses"] if part["judged"] else 0
        failures += part["failures"]
        misses += judged
        good = part["failures"] == 0 and judged == 0 and part["broken"] == 0 and part["trials"] > 0
        verdict = "PASS" if good else "FAIL"
        exits = f"{part['exit_misses']} exit misses{'' if part['judged'] else ' (not judged)'}"
        print(f"{verdict} {name}: {part['trials']} trials, {part['failures']} failures, {exits}, "
              f"{part['error']} ERROR, {part['okay']} OKAY, {part['ignored']} ignored in fabric reset, "
              f"{part['late']} with late samples{broken_text(part['broken'])}")
        shown = 0
        for log in part["logs"]:
            for line in open(log).read().splitlines():
                late_line = name == MECHANISM and line.startswith("LATE u_")
                problem = line.startswith("FAIL ") or (line.startswith("EXIT MISS ") and part["judged"])
                if (late_line and shown < MECHANISM_LINES // 2) or (problem and shown < SHOWN):
                    print(f"    {line}")
                    shown += 1

    print(f"check-reset-overlap: {sum(part['trials'] for part in parts.values())} trials, {failures} failures, "
          f"{misses} judged exit misses, {broken} slices without a result")
    return 1 if failures or misses or broken else 0


if __name__ == "__main__":
    sys.exit(main())
