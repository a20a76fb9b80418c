#!/usr/bin/env python3
"""Metal-only ECO: the condition that a resynthesized netlist ORs into some register inputs,
written as an AND of nets that the routed database already has."""

import argparse
import hashlib
import multiprocessing
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402
from eco_cones import MASK, WIDTH, Netlist, PatchError, Prover, active, read_liberty, simulate  # noqa: E402,F401

# Taps are looked for within this distance of the changed registers, in database units.
REACH = 60000
MAX_TERMS = 4


def setup(arguments):
    functions, sequential = read_liberty(arguments.liberty)
    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held[port] = int(value)
    start = Netlist(arguments.start)
    patched = Netlist(arguments.patched)
    return functions, sequential, held, start, patched


# Both netlists are simulated side by side in forked workers, which find the netlists here.
_jobs = []


def _simulate_job(index):
    return simulate(*_jobs[index])


def simulate_both(first, second, functions, sequential, held):
    _jobs[:] = [(first, functions, sequential, held), (second, functions, sequential, held)]
    with multiprocessing.get_context("fork").Pool(2) as pool:
        return pool.map(_simulate_job, [0, 1])


def is_source(netlist, functions, sequential, name):
    master = netlist.instances[name]["master"]
    return master in sequential or master not in functions or not functions[master]


def changed_endpoints(start, patched, start_values, patched_values, functions, sequential):
    """Register and macro inputs of the same name and pin, and output ports, whose patterns differ."""
    changed = []
    compared = 0
    for name in sorted(patched.instances):
        if not is_source(patched, functions, sequential, name):
            continue
        if name not in start.instances:
            raise PatchError(f"register or macro {name} of the patched netlist is not in the start")
        for pin, net in patched.pins[name].items():
            if patched.directions[(name, pin)] == "OUTPUT":
                continue
            start_net = start.pins[name].get(pin)
            if start_net is None:
                raise PatchError(f"{name}/{pin} is not connected in the start")
            compared += 1
            if patched_values[net] != start_values[start_net]:
                changed.append((name, pin, net, start_net))
    for port, (net, direction) in sorted(patched.ports.items()):
        if direction == "INPUT" or port not in start.ports or port == "scan_out" or port.startswith("scan_out["):
            continue
        compared += 1
        if patched_values[net] != start_values[start.ports[port][0]]:
            changed.append(("port", port, net, start.ports[port][0]))
    return compared, changed


def popcount(value):
    return bin(value).count("1")


def witness(prover, changed):
    """Source values for which the first changed input gains a one, from a z3 model."""
    definitions = {}
    names = {}
    name, pin, new_net, old_net = changed[0]
    new = prover.term("b", new_net, definitions, names)
    old = prover.term("a", old_net, definitions, names)
    path = f"{prover.work}/witness.smt2"
    with open(path, "w") as handle:
        handle.write("\n".join(definitions.values()))
        handle.write(f"\n(assert (and {new} (not {old})))\n(check-sat)\n(get-model)\n")
    result = subprocess.run(["z3", "-smt2", "-T:300", path], capture_output=True, text=True)
    if not result.stdout.startswith("sat"):
        raise PatchError(f"z3 finds no case in which {name}/{pin} gains a one: {result.stdout.strip()[:80]}")
    values = dict(re.findall(r"\(define-fun (s\d+) \(\) Bool\s+(true|false)\)", result.stdout))
    symbols = {symbol: source for source, symbol in prover.sources.items()}
    return {symbols[symbol]: value == "true" for symbol, value in values.items()}


def witness_patterns(values):
    """Source patterns that mostly hold the witness, with each source flipped now and then, so
    that the condition is true in many patterns and every one of its inputs is exercised."""
    plain = eco_cones.source_pattern

    def pattern(key):
        if key not in values:
            return plain(key)
        # Seven patterns in eight keep the witness value.
        generator = random.Random(hashlib.sha256(("witness:" + key).encode()).digest())
        kept = generator.getrandbits(WIDTH) | generator.getrandbits(WIDTH) | generator.getrandbits(WIDTH)
        witness_value = MASK if values[key] else 0
        return (witness_value & kept) | (plain(key) & ~kept & MASK)
    return pattern


def find(arguments):
    functions, sequential, held, start, patched = setup(arguments)
    start_values, patched_values = simulate_both(start, patched, functions, sequential, held)
    compared, changed = changed_endpoints(start, patched, start_values, patched_values, functions, sequential)
    if not changed:
        raise PatchError(f"no endpoint of {compared} differs: nothing to change")

    # Patterns around a witness
    # The condition can be too rare for plain random patterns, so the sources are drawn again
    # around a case that z3 finds for it.
    prover = Prover({"a": start, "b": patched}, functions, sequential, held, arguments.work)
    values = witness(prover, changed)
    eco_cones.source_pattern = witness_patterns(values)
    start_values, patched_values = simulate_both(start, patched, functions, sequential, held)
    compared, changed = changed_endpoints(start, patched, start_values, patched_values, functions, sequential)
    print(f"eco_decode: witness over {len(values)} sources, {len(changed)} changed endpoints")

    # Difference
    # Every changed input must read its old value ORed with one common condition.
    difference = None
    for name, pin, net, start_net in changed:
        new, old = patched_values[net], start_values[start_net]
        if old & ~new & MASK:
            raise PatchError(f"{name}/{pin} loses ones that it had: not an OR of its old value")
        condition = new & ~old & MASK
        if difference is None:
            difference = condition
        elif condition != difference:
            raise PatchError(f"{name}/{pin} takes another condition than {changed[0][0]}/{changed[0][1]}")
    if not active(difference):
        raise PatchError(f"the condition is true in {popcount(difference)} of the patterns: too rare to match")

    # Candidate taps
    # A literal (a net, or its complement) qualifies when it is true wherever the condition is.
    # Nets are taken only from gates and registers near the changed registers.
    centre_x = sum(start.instances[name]["x"] for name, *_ in changed if name != "port") / len(changed)
    centre_y = sum(start.instances[name]["y"] for name, *_ in changed if name != "port") / len(changed)
    literals = defaultdict(list)
    for net, pattern in start_values.items():
        if not active(pattern):
            continue
        driver = start.net_driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        instance = start.instances[driver[0]]
        distance = abs(instance["x"] - centre_x) + abs(instance["y"] - centre_y)
        if distance > REACH:
            continue
        for polarity, value in ((1, pattern), (0, ~pattern & MASK)):
            if difference & ~value == 0:
                literals[value].append((distance, net, polarity))

    # Cover
    # Greedy: the literal that leaves the fewest patterns true, until only the condition's are.
    terms = []
    current = MASK
    while current != difference:
        if len(terms) == MAX_TERMS:
            raise PatchError(f"no AND of {MAX_TERMS} nearby nets gives the condition")
        best = min(literals, key=lambda value: (popcount(current & value), min(literals[value])[0]))
        if current & best == current:
            raise PatchError("no nearby net narrows the condition further")
        current &= best
        terms.append(sorted(literals[best]))

    # Proof of the cover: the AND of one net of each term against the condition as the patched
    # netlist has it, the new input with the old one
    for term in terms:
        for distance, net, polarity in term:
            if not prover_implies(prover, changed, net, polarity):
                raise PatchError(f"z3 refutes {net} ({'true' if polarity else 'false'}) as a term of the condition")
    if not prover_cover(prover, changed, [(term[0][1], term[0][2]) for term in terms]):
        raise PatchError("z3 refutes the cover of the condition")

    # Plan for the rewiring step
    with open(arguments.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_decode.py: the changed inputs and the terms of their condition\n")
        handle.write("set eco_endpoints {\n")
        for name, pin, net, start_net in changed:
            handle.write(f"    {{{tcl_quote(name)} {pin} {tcl_quote(start_net)}}}\n")
        handle.write("}\n")
        handle.write("# Each term: polarity and the nets that carry it, nearest first\n")
        handle.write("set eco_terms {\n")
        for term in terms:
            polarity = term[0][2]
            nets = " ".join(tcl_quote(net) for distance, net, net_polarity in term if net_polarity == polarity)
            handle.write(f"    {{{polarity} {{{nets}}}}}\n")
        handle.write("}\n")

    with open(arguments.report, "w") as handle:
        handle.write(f"endpoints compared {compared}, changed {len(changed)}\n")
        for name, pin, net, start_net in changed:
            handle.write(f"changed {name}/{pin} old net {start_net}\n")
        handle.write(f"difference true in {popcount(difference)} of {MASK.bit_length()} patterns\n")
        for index, term in enumerate(terms):
            handle.write(f"term {index} {'true' if term[0][2] else 'false'}: {len(term)} nets, "
                         + " ".join(f"{net}({'+' if polarity else '-'},{distance / 1000:.1f}um)"
                                    for distance, net, polarity in term[:8]) + "\n")
        handle.write(f"cover {len(terms)} terms, proved by z3 ({prover.proved} proofs)\n")
    print(open(arguments.report).read(), end="")


def tcl_quote(name):
    return "{" + name + "}"


def literal_term(prover, tag, net, polarity, definitions, names):
    symbol = prover.term(tag, net, definitions, names)
    return symbol if polarity else f"(not {symbol})"


def check(prover, definitions, claim):
    path = f"{prover.work}/decode.smt2"
    with open(path, "w") as handle:
        handle.write("\n".join(definitions.values()))
        handle.write(f"\n(assert (not {claim}))\n(check-sat)\n")
    result = subprocess.run(["z3", "-smt2", "-T:300", path], capture_output=True, text=True)
    answer = result.stdout.strip()
    if answer not in ("sat", "unsat"):
        raise PatchError(f"z3 gave no answer: {answer or result.stderr.strip()}")
    if answer == "unsat":
        prover.proved += 1
    return answer == "unsat"


def prover_implies(prover, changed, net, polarity):
    """Wherever a changed input gains a one, the literal is true."""
    definitions = {}
    names = {}
    name, pin, new_net, old_net = changed[0]
    new = prover.term("b", new_net, definitions, names)
    old = prover.term("a", old_net, definitions, names)
    literal = literal_term(prover, "a", net, polarity, definitions, names)
    return check(prover, definitions, f"(=> (and {new} (not {old})) {literal})")


def prover_cover(prover, changed, chosen):
    """Every changed input equals its old value ORed with the AND of the chosen literals."""
    for name, pin, new_net, old_net in changed:
        definitions = {}
        names = {}
        new = prover.term("b", new_net, definitions, names)
        old = prover.term("a", old_net, definitions, names)
        literals = [literal_term(prover, "a", net, polarity, definitions, names) for net, polarity in chosen]
        condition = literals[0] if len(literals) == 1 else f"(and {' '.join(literals)})"
        if not check(prover, definitions, f"(= {new} (or {old} {condition}))"):
            return False
    return True


def prove(arguments):
    """Every endpoint of the rewired netlist against the resynthesized one by pattern, and each
    endpoint that differs from the start's structure by z3."""
    functions, sequential, held, rewired, patched = setup(arguments)
    rewired_values, patched_values = simulate_both(rewired, patched, functions, sequential, held)
    compared, changed = changed_endpoints(rewired, patched, rewired_values, patched_values, functions, sequential)
    prover = Prover({"a": rewired, "b": patched}, functions, sequential, held, arguments.work)
    proved = []
    with open(arguments.endpoints) as handle:
        endpoints = [line.strip() for line in handle if line.strip()]
    for name in endpoints:
        instance, pin = name.rsplit("/", 1)
        if instance not in rewired.pins or pin not in rewired.pins[instance]:
            raise PatchError(f"endpoint {name} is not in the rewired netlist")
        if not prover.equal(patched.pins[instance][pin], rewired.pins[instance][pin]):
            raise PatchError(f"z3 refutes {name} against the resynthesized netlist")
        proved.append(name)
    with open(arguments.report, "w") as handle:
        handle.write(f"endpoints compared by pattern {compared}, differing {len(changed)}\n")
        for name, pin, net, rewired_net in changed:
            handle.write(f"differs {name}/{pin}\n")
        handle.write(f"endpoints proved equal by z3 {len(proved)}: {' '.join(proved)}\n")
    if changed:
        raise PatchError(f"{len(changed)} endpoints of the rewired netlist differ from the resynthesized one")
    if not proved:
        raise PatchError("no endpoint was named for the proof")


def drop_nets(arguments):
    """A copy of a SPEF without the parasitics of the named nets, which the timer then estimates."""
    with open(arguments.nets) as handle:
        names = {line.strip().replace("\\", "") for line in handle if line.strip()}
    mapped = {}
    dropped = 0
    keep = True
    with open(arguments.spef) as source, open(arguments.output, "w") as output:
        section = None
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = "nets"
            if section == "map" and line.startswith("*") and " " in line:
                index, name = line.split(None, 1)
                mapped[index] = name.strip().replace("\\", "")
            if line.startswith("*D_NET"):
                name = line.split()[1]
                keep = mapped.get(name, name.replace("\\", "")) not in names
                dropped += not keep
            if keep:
                output.write(line)
            if line.startswith("*END"):
                keep = True
    if dropped != len(names):
        raise PatchError(f"{len(names) - dropped} of the {len(names)} nets to drop are not in {arguments.spef}")
    print(f"eco_decode: parasitics of {dropped} nets dropped")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drop = commands.add_parser("drop-nets")
    drop.add_argument("--nets", required=True, help="file with one net a line")
    drop.add_argument("spef")
    drop.add_argument("output")
    for name in ("find", "prove"):
        command = commands.add_parser(name)
        command.add_argument("--start", required=True, help="dump of the start (find) or rewired (prove) database")
        command.add_argument("--patched", required=True, help="dump of the resynthesized netlist")
        command.add_argument("--liberty", nargs="+", required=True)
        command.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in the comparison")
        command.add_argument("--report", required=True)
        command.add_argument("--work", required=True, help="folder for the proofs' scratch files")
        if name == "find":
            command.add_argument("--tcl", required=True)
        else:
            command.add_argument("--endpoints", required=True, help="file with one INSTANCE/PIN to prove a line")
    arguments = parser.parse_args()
    try:
        {"find": find, "prove": prove, "drop-nets": drop_nets}[arguments.command](arguments)
    except PatchError as error:
        print(f"eco_decode: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
