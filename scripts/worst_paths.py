# ==============================================================================
# worst_paths.py : worst paths of a sign-off timing report
# ==============================================================================
"""Print the worst paths of a timing report as a reStructuredText table, and
the arrival lines of the worst one, for the run records."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"worst_paths.py: {message}")


def read_paths(path):
    paths = []
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("Startpoint:"):
                current = {"start": line.split(":", 1)[1].strip(), "lines": []}
                continue
            if current is None:
                continue
            current["lines"].append(line.rstrip("\n"))
            if line.startswith("Endpoint:"):
                current["end"] = line.split(":", 1)[1].strip()
            elif line.startswith("Path Group:"):
                current["group"] = line.split(":", 1)[1].strip()
            match = re.match(r"\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                if "end" not in current or "group" not in current:
                    fail(f"{path}: a path without endpoint or group before its slack")
                current["slack"] = float(match.group(1))
                paths.append(current)
                current = None
    if current is not None:
        fail(f"{path}: the last path has no slack line")
    if not paths:
        fail(f"{path}: no path found")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="setup.rpt or hold.rpt of a sign-off timing folder")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--group", help="only paths of this path group")
    parser.add_argument("--unit", type=float, default=1000.0, help="factor from the report's unit to ps")
    arguments = parser.parse_args()

    paths = read_paths(arguments.report)
    if arguments.group:
        paths = [path for path in paths if path["group"] == arguments.group]
        if not paths:
            fail(f"{arguments.report}: no path in group {arguments.group}")
    paths.sort(key=lambda path: path["slack"])
    shown = paths[:arguments.count]

    start_width = max(len("Startpoint"), *(len(path["start"]) for path in shown))
    end_width = max(len("Endpoint"), *(len(path["end"]) for path in shown))
    rule = f"{'=' * start_width}  {'=' * end_width}  {'=' * 10}"
    print(rule)
    print(f"{'Startpoint':<{start_width}}  {'Endpoint':<{end_width}}  {'Slack (ps)':>10}")
    print(rule)
    for path in shown:
        print(f"{path['start']:<{start_width}}  {path['end']:<{end_width}}  "
              f"{path['slack'] * arguments.unit:>+10.1f}")
    print(rule)
    print()
    print("Data arrival of the worst path::")
    print()
    arrival = []
    for line in shown[0]["lines"]:
        if "data arrival time" in line:
            break
        if re.search(r"[\^v] \S", line):
            arrival.append(line)
    for line in arrival:
        print("   " + line)


if __name__ == "__main__":
    main()
