#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_sources import PARENT_PITCH_UM, feed_rows, m7_straps  # noqa: E402

RAILS = ("VDD", "VSS")
SHIFT_UM = {"VDD": 0.0, "VSS": PARENT_PITCH_UM / 2}  # first strap of each net above VDD's offset
ORIENTATIONS = ("R0", "MX")


def joined(pieces):
    """The pieces of one strap, joined where they touch or overlap."""
    spans = []
    for low, high in sorted(pieces):
        if spans and low <= spans[-1][1]:
            spans[-1][1] = max(spans[-1][1], high)
        else:
            spans.append([low, high])
    return spans


def offset_at(row, rail, orientation, y_low, y_high):
    """The sweep's offset at which one of the rail's M8 straps lies at row."""
    rise = row - y_low if orientation == "R0" else y_high - row
    offset = round((rise - SHIFT_UM[rail]) % PARENT_PITCH_UM, 3)
    return 0.0 if offset >= PARENT_PITCH_UM else offset


def rows_at(offset, rail, orientation, y_low, y_high):
    return feed_rows((offset + SHIFT_UM[rail]) % PARENT_PITCH_UM, orientation, y_low, y_high)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--margin-um", type=float, default=0.01,
                        help="distance of the parent's strap beyond the end of the M7 strap")
    parser.add_argument("--report", help="file for the table of ends and offsets (default: standard error)")
    args = parser.parse_args()
    if not 0 < args.margin_um < PARENT_PITCH_UM / 4:
        sys.exit(f"--margin-um must lie between 0 and {PARENT_PITCH_UM / 4:g} um")
    text = open(args.def_file).read()

    # Ends of every M7 strap of each net, with one strap that has each end.
    lines, runs = [], {orientation: set() for orientation in ORIENTATIONS}
    for rail in RAILS:
        straps, y_low, y_high = m7_straps(text, rail)
        ends = {}
        for _, pieces in straps:
            for span in joined(pieces):
                ends.setdefault(("south", round(span[0], 3)), span)
                ends.setdefault(("north", round(span[1], 3)), span)

        # Past a north end the parent's strap lies above it, past a south end below it. The feed
        # points at the offset found must leave the end bare, and those at the offset that puts the
        # parent's strap as far inside must feed it there.
        for (side, end), span in sorted(ends.items(), key=lambda item: item[0][1]):
            step = args.margin_um if side == "north" else -args.margin_um
            found = []
            for orientation in ORIENTATIONS:
                offset = offset_at(end + step, rail, orientation, y_low, y_high)
                inside = offset_at(end - step, rail, orientation, y_low, y_high)
                past = [y for y in rows_at(offset, rail, orientation, y_low, y_high) if span[0] <= y <= span[1]]
                before = [y for y in rows_at(inside, rail, orientation, y_low, y_high) if span[0] <= y <= span[1]]
                if any(abs(y - end) < 1.5 * args.margin_um for y in past) or \
                        not any(abs(y - (end - step)) < 0.0005 for y in before):
                    sys.exit(f"{rail} {side} end at {end:.3f} um, {orientation}: the feed rows at {offset:g} and "
                             f"{inside:g} um do not lie beyond and inside that end")
                runs[orientation].add(offset)
                found.append(f"{orientation} {offset:g} um ({len(past)} feeds on the strap, "
                             f"{len(before)} at {inside:g} um)")
            lines.append(f"{rail} {side} end at {end:.3f} um: " + ", ".join(found))

    lines.append(f"parent's strap {args.margin_um:g} um beyond each end, feeds counted on one M7 strap with that end")
    report = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as out:
            out.write(report)
    else:
        sys.stderr.write(report)
    print(" ".join(f"{orientation}-{offset:g}" for orientation in ORIENTATIONS for offset in sorted(runs[orientation])))


if __name__ == "__main__":
    main()
