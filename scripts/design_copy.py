#!/usr/bin/env python3
# Design description of a copy of the sources, such as the 1.25 GHz grade's
# with its own clocks, flow settings and constraints

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Write the design description of a copy of the sources")
    parser.add_argument("source", type=Path, help="the copy, relative to the project root")
    parser.add_argument("output", type=Path, help="design description to write")
    parser.add_argument("--runs", type=Path, help="also write the bench's runs, one line of plusargs each")
    parser.add_argument("--design", type=Path,
                        help="description to move onto the copy, by default the copy's own design.json")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="give the clock of this port this period and target, in ns")
    parser.add_argument("--flow-config", help="flow settings of the copy's layout")
    parser.add_argument("--sdc", action="append", default=[], help="constraints of the copy's main mode")
    args = parser.parse_args()

    copied = args.design or args.source / "design.json"
    if not copied.is_file():
        sys.exit(f"design copy: {copied} is missing")
    design = json.loads(copied.read_text())
    missing = []

    # Name the copy of each path, which must be there, patterns included
    def moved(path):
        copy = (args.source / path).as_posix()
        if not list(Path().glob(copy)):
            missing.append(copy)
        return copy

    bench = design["bench"]
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    design["model"] = moved(design["model"])
    if missing:
        sys.exit("design copy: no copy of " + ", ".join(missing))

    # The copy's own clocks, each of which must be in the description
    for setting in args.clock:
        port, _, period = setting.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not period:
            sys.exit(f"design copy: {copied} has no one clock on port {port} for {setting}")
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
    if args.flow_config:
        design["flow"]["config"] = args.flow_config
    if args.sdc:
        design["flow"]["sdc"] = args.sdc
    if not bench["plusargs"]:
        sys.exit(f"design copy: {copied} lists no bench runs")

    # Write the description and the runs
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(json.dumps(design, indent=2) + "\n")
    print(f"design copy: wrote {args.output}, {len(design['files'])} RTL files and "
          f"{len(bench['plusargs'])} bench runs from {args.source}")
    if args.runs:
        args.runs.write_text("".join(run + "\n" for run in bench["plusargs"]))
        print(f"design copy: wrote {args.runs}")


if __name__ == "__main__":
    main()
