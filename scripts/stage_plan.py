#!/usr/bin/env python3
"""Which stages a make run would reuse: the key commands of `make -n` run on their own. A key
that comes out equal to the stored one means the stage is reused, as long as every stage before
it is reused too; the first stage to build is marked, and the keys after it are only as good as
the outputs that it would replace."""

import re
import subprocess
import sys

KEY = re.compile(r"^\{ echo .*\| sha256sum > (\S+)\.new$")

lines = sys.stdin.read().splitlines()
keys = [(line, KEY.match(line).group(1)) for line in lines if KEY.match(line)]
if not keys:
    sys.exit("stage_plan: no key command in the input; give it the output of make -n")
seen = set()
first_build = None
counts = {"reused": 0, "to build": 0}
for command, key in keys:
    if key in seen:
        continue
    seen.add(key)
    result = subprocess.run(["bash", "-c", command], capture_output=True, text=True)
    try:
        with open(key + ".new") as new_file:
            new = new_file.read()
    except OSError:
        new = None
    subprocess.run(["rm", "-f", key + ".new"])
    try:
        with open(key) as old_file:
            old = old_file.read()
    except OSError:
        old = None
    state = "reused" if result.returncode == 0 and new is not None and new == old else "to build"
    if state == "to build" and first_build is None:
        first_build = key
    counts[state] += 1
    print(f"{state:9} {key}{'  (first stage to build)' if key == first_build else ''}")
print(f"stage_plan: {counts['reused']} stages reused, {counts['to build']} to build")
