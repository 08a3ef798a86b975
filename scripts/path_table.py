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
    options = parser.parse_args()
    before = read_table(options.before)
    after = read_table(options.after)

    print(f"{'group':40s} {'corner':6s} {'before':>8s} {'after':>8s} {'change':>8s}")
    for key, row in after.items():
        old = before.get(key, {}).get("slack_ps", "absent")
        new = row["slack_ps"]
        change = ""
        if old != "absent" and new != "absent":
            change = f"{float(new) - float(old):+.1f}"
        print(f"{key[0]:40s} {key[1]:6s} {old:>8s} {new:>8s} {change:>8s}")


if __name__ == "__main__":
    main()
