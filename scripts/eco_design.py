#!/usr/bin/env python3
# Design description of the ECO sources

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Write the design description of a patched copy of the sources")
    parser.add_argument("source", type=Path, help="the patched copy, relative to the project root")
    parser.add_argument("output", type=Path, help="design description to write")
    parser.add_argument("--runs", type=Path, help="also write the bench's runs, one line of plusargs each")
    args = parser.parse_args()

    copied = args.source / "design.json"
    if not copied.is_file():
        sys.exit(f"eco design: {copied} is missing")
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
        sys.exit("eco design: no copy of " + ", ".join(missing))
    if not bench["plusargs"]:
        sys.exit(f"eco design: {copied} lists no bench runs")

    # Write the description and the runs
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco design: wrote {args.output}, {len(design['files'])} RTL files and "
          f"{len(bench['plusargs'])} bench runs from {args.source}")
    if args.runs:
        args.runs.write_text("".join(run + "\n" for run in bench["plusargs"]))
        print(f"eco design: wrote {args.runs}")


if __name__ == "__main__":
    main()
