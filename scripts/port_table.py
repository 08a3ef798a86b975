#!/usr/bin/env python3
# ==============================================================================
# port_table.py : timing model against routed block, as a table
# ==============================================================================
"""Tabulate the port timing that scripts/port_timing.tcl wrote.

Every interface, check and corner must have one row from the routed block and
one from the model, with numbers; otherwise the table is not written.
"""
import argparse
import math
import sys

INTERFACES = ["req_in", "req_ready", "rsp_in", "rsp_out", "mem_in", "mem_out", "csr_in", "csr_out", "ctl_clk_en"]
LABELS = {
    "req_in": "Request inputs", "req_ready": "req_ready", "rsp_in": "rsp_ready", "rsp_out": "Response outputs",
    "mem_in": "AXI4 read inputs", "mem_out": "AXI4 read outputs", "csr_in": "AXI4-Lite inputs",
    "csr_out": "AXI4-Lite outputs", "ctl_clk_en": "ctl_clk_en",
}
CHECKS = ["setup", "hold"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", help="rows of scripts/port_timing.tcl")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--corners", required=True, help="corners, separated by spaces")
    options = parser.parse_args()
    corners = options.corners.split()

    rows = {}
    problems = []
    for number, line in enumerate(open(options.table), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 8:
            problems.append("line %d: unparsed, %d fields" % (number, len(fields)))
            continue
        corner, side, interface, check, slack, arrival, required, port = fields
        try:
            values = tuple(float(value) for value in (slack, arrival, required))
            if not all(math.isfinite(value) for value in values):
                raise ValueError
        except ValueError:
            problems.append("line %d: unparsed number in %r" % (number, line.strip()))
            continue
        key = (corner, side, interface, check)
        if key in rows:
            problems.append("line %d: %s repeated" % (number, " ".join(key)))
        rows[key] = values + (port,)

    for corner in corners:
        for interface in INTERFACES:
            for check in CHECKS:
                for side in ("block", "model"):
                    if (corner, side, interface, check) not in rows:
                        problems.append("missing %s %s %s %s" % (corner, side, interface, check))
    if problems:
        for problem in problems:
            print("port_table: " + problem, file=sys.stderr)
        sys.exit(1)

    # Error is the model's slack less the block's: positive is optimistic
    header = ("Interface", "Check", "Corner", "Block arr.", "Block req.", "Block slack",
              "Model arr.", "Model req.", "Model slack", "Error")
    table = []
    worst = {check: [0.0, 0.0] for check in CHECKS}
    for interface in INTERFACES:
        for check in CHECKS:
            for corner in corners:
                block = rows[(corner, "block", interface, check)]
                model = rows[(corner, "model", interface, check)]
                error = model[0] - block[0]
                worst[check][0] = max(worst[check][0], error)
                worst[check][1] = min(worst[check][1], error)
                table.append((LABELS[interface], check, corner, "%.1f" % block[1], "%.1f" % block[2],
                              "%.1f" % block[0], "%.1f" % model[1], "%.1f" % model[2], "%.1f" % model[0],
                              "%+.1f" % error))
    widths = [max(len(str(row[i])) for row in table + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(".. Written by scripts/port_table.py from the port timing of make views")
    print()
    print("Revision %s, worst port path of each interface and check (ps). Arrival and required times of the block "
          "are at its registers, those of the model at its pins. Error is the model's slack less the block's, "
          "positive where the model is optimistic." % options.revision)
    print()
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in table:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print()
    for check in CHECKS:
        print("Largest %s error: %+.1f ps optimistic, %+.1f ps pessimistic." % (check, worst[check][0], worst[check][1]))


if __name__ == "__main__":
    main()
