#!/usr/bin/env python3
# ==============================================================================
# path_table.py : slack before and after an ECO, side by side
# ==============================================================================
import argparse
import csv
import sys


def read_table(path):
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows or set(rows[0]) != {"group", "corner", "slack_ps", "start", "end"}:
        sys.exit(f"path_table.py: {path} is not a table of eco_paths.tcl")
    return {(row["group"], row["corner"]): row for row in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--steady", action="append", default=[],
                        help="a group that may lose no more than --tolerance ps")
    parser.add_argument("--tolerance", type=float, default=0.5)
    parser.add_argument("--floor", action="append", default=[],
                        help="PREFIX@CORNER=PS: every group named PREFIX... keeps PS of slack at CORNER after the ECO")
    options = parser.parse_args()
    before = read_table(options.before)
    after = read_table(options.after)

    failures = []
    print(f"{'group':40s} {'corner':6s} {'before':>8s} {'after':>8s} {'change':>8s}")
    for key, row in after.items():
        old = before.get(key, {}).get("slack_ps", "absent")
        new = row["slack_ps"]
        change = ""
        if old != "absent" and new != "absent":
            change = f"{float(new) - float(old):+.1f}"
        print(f"{key[0]:40s} {key[1]:6s} {old:>8s} {new:>8s} {change:>8s}")
        if key[0] in options.steady:
            if old == "absent" or new == "absent":
                failures.append(f"{key[0]} {key[1]}: not timed before and after")
            elif float(new) < float(old) - options.tolerance:
                failures.append(f"{key[0]} {key[1]}: {old} ps before, {new} ps after")
    for floor in options.floor:
        name, value = floor.split("=")
        prefix, corner = name.split("@")
        rows = [(key, row) for key, row in after.items() if key[0].startswith(prefix) and key[1] == corner]
        if not rows:
            failures.append(f"{prefix}: no group at {corner} in {options.after}")
            continue
        timed = [(float(row["slack_ps"]), key) for key, row in rows if row["slack_ps"] != "absent"]
        if len(timed) != len(rows):
            failures.append(f"{prefix}: {len(rows) - len(timed)} groups not timed")
        if timed:
            worst, key = min(timed)
            print(f"{prefix}: {len(rows)} groups, worst {worst:.1f} ps ({key[0]}, {key[1]})")
            if worst < float(value):
                failures.append(f"{key[0]} {key[1]}: {worst:.1f} ps, under {value} ps")
    for group in options.steady:
        if not any(key[0] == group for key in after):
            failures.append(f"{group}: not in {options.after}")
    for failure in failures:
        print(f"FAIL {failure}", file=sys.stderr)
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
