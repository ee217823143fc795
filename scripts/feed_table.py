#!/usr/bin/env python3
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="folders of one offset each (vdd-OFFSET), with signoff/report.json")
    args = parser.parse_args()

    missing = 0
    print(f"{'VDD offset':>10}  {'IR check':8}  {'s':>5}  items")
    for run in args.runs:
        offset = os.path.basename(os.path.normpath(run)).removeprefix("vdd-")
        path = os.path.join(run, "signoff", "report.json")
        try:
            report = json.load(open(path))
            check = report["checks"]["ir"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"{offset:>10}  {'missing':8}  {'--':>5}  no IR check in {path}: {error}")
            missing += 1
            continue
        items = "; ".join(f"{item['name']} {item['status']}: {item['text']}" for item in check.get("items", []))
        print(f"{offset:>10}  {check['status']:8}  {check.get('seconds', 0):5.0f}  {items or 'no items'}")
        for note in check.get("notes", []):
            print(f"{'':>10}  {'':8}  {'':>5}  note: {note}")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
