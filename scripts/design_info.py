#!/usr/bin/env python3
import argparse
import glob
import json
import sys
from pathlib import PurePosixPath


def fail(message):
    sys.exit(f"design_info: {message}")


def sources(design, path):
    """The design's RTL in its order, then the macro models in rtl/mem/ of the same tree."""
    files = design.get("files") or fail(f"{path} lists no files")
    roots = set()
    for name in files:
        parts = PurePosixPath(name).parts
        if "rtl" not in parts:
            fail(f"{name} of {path} is not under an rtl/ folder")
        roots.add(PurePosixPath(*parts[:parts.index("rtl") + 1]))
    if len(roots) != 1:
        fail(f"the files of {path} come from more than one tree: {' '.join(sorted(map(str, roots)))}")
    models = sorted(glob.glob(str(roots.pop() / "mem" / "*.sv")))
    if not models:
        fail(f"no macro models beside the RTL of {path}")
    return files + models


def period(design, path, port):
    for clock in design.get("clocks") or []:
        if clock.get("port") == port:
            value = clock.get("period_ns")
            if not isinstance(value, (int, float)) or value <= 0:
                fail(f"{port} of {path} has no period")
            return str(value)
    fail(f"{path} has no clock {port}")


def main():
    parser = argparse.ArgumentParser(description="Reads what the benches need from a design file.")
    parser.add_argument("design")
    what = parser.add_mutually_exclusive_group(required=True)
    what.add_argument("--sources", action="store_true", help="RTL files and macro models, one a line")
    what.add_argument("--runs", action="store_true", help="plusargs of each bench run, one run a line")
    what.add_argument("--period", metavar="PORT", help="period of the clock on PORT in ns")
    args = parser.parse_args()
    try:
        with open(args.design) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.design}: {error}")

    if args.sources:
        lines = sources(design, args.design)
    elif args.runs:
        lines = (design.get("bench") or {}).get("plusargs") or fail(f"{args.design} lists no bench runs")
    else:
        lines = [period(design, args.design, args.period)]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
