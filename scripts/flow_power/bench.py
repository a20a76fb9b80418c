#!/usr/bin/env python3
"""Bench sources, plusargs and window of the workload run, from a design file and a sign-off configuration."""

import argparse
import json
import os
import sys
import tomllib


def fail(text):
    sys.exit(f"flow-power: FAIL {text}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("field", choices=["sources", "includes", "timescale", "plusargs", "period", "window", "macros"])
    parser.add_argument("--design", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--map", default="", help="FROM=TO, a folder of the design file and where its copy is")
    arguments = parser.parse_args()

    try:
        with open(arguments.design) as handle:
            design = json.load(handle)
        with open(arguments.config, "rb") as handle:
            power = tomllib.load(handle).get("power", {})
    except (OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the design file or the configuration: {error}")
    origin, _, copy = arguments.map.partition("=")

    def mapped(path):
        if origin and (path == origin or path.startswith(origin.rstrip("/") + "/")):
            path = copy.rstrip("/") + path[len(origin.rstrip("/")):]
        if not os.path.exists(path):
            fail(f"{path}, named by {arguments.design}, does not exist")
        return path

    bench = design["bench"]
    model_dir = os.path.join(os.path.dirname(design["model"]), "sram")
    if arguments.field == "sources":
        models = [mapped(os.path.join(model_dir, f"{macro}.sv")) for macro in design["macros"]]
        print(" ".join(models + [mapped(path) for path in bench["files"]]))
    elif arguments.field == "includes":
        folders = {os.path.dirname(mapped(path)) for path in bench["files"]} | {mapped(path) for path in bench["inc"]}
        print(" ".join(f"-I{folder}" for folder in sorted(folders)))
    elif arguments.field == "timescale":
        print(bench.get("timescale") or "1ns/1ps")
    elif arguments.field == "macros":
        print(" ".join(design["macros"]))
    elif arguments.field == "plusargs":
        # The run that the configuration names, with the first clock's period added last as sign-off does.
        # A run's name is its plusargs without the plus signs, joined by commas.
        workload = power.get("workload", "test=workload")
        matches = [entry for entry in bench["plusargs"] if workload in (entry, entry.replace("+", "").replace(" ", ","))]
        if len(matches) != 1:
            fail(f"the workload '{workload}' matches {len(matches)} runs of {arguments.design}")
        print(f"{matches[0]} +period_ns={design['clocks'][0]['period_ns']}")
    elif arguments.field == "period":
        print(design["clocks"][0]["period_ns"])
    elif arguments.field == "window":
        window = [power.get("from_ns"), power.get("to_ns")]
        if None in window:
            fail(f"{arguments.config} gives no power window (from_ns and to_ns)")
        print(" ".join(str(edge) for edge in window))


if __name__ == "__main__":
    main()
