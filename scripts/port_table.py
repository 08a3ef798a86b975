#!/usr/bin/env python3
# ==============================================================================
# port_table.py : timing model against routed block, as a table
# ==============================================================================
"""Tabulate the port timing that scripts/port_timing.tcl wrote.

Every interface, check and corner must have one worst-path row from the routed
block and one from the model, with numbers, and every port that the block
times must have a slack at each edge and check from both. Every output that a
reset reaches in the block must have a delay from both, and the block must
have reset rows at every corner. Otherwise the table is not written. The model
must not be optimistic: a model slack above the block's, on any worst path or
any port, or a reset arc faster than the block's path, fails the run after the
table.
"""
import argparse
import math
import re
import sys

INTERFACES = ["req_in", "req_ready", "rsp_in", "rsp_out", "mem_in", "mem_out", "csr_in", "csr_out", "ctl_clk_en"]
LABELS = {
    "req_in": "Request inputs", "req_ready": "req_ready", "rsp_in": "rsp_ready", "rsp_out": "Response outputs",
    "mem_in": "AXI4 read inputs", "mem_out": "AXI4 read outputs", "csr_in": "AXI4-Lite inputs",
    "csr_out": "AXI4-Lite outputs", "ctl_clk_en": "ctl_clk_en",
}
CHECKS = ["setup", "hold"]
EDGES = ["rise", "fall"]
SIDES = ["block", "model"]
RESETS = ["rst_n", "ctl_rst_n"]


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def port_order(port):
    return [int(text) if text.isdigit() else text for text in re.split(r"(\d+)", port)]


def read_rows(path, problems):
    """Worst-path rows (8 fields), port rows (7 fields) and reset rows (6 fields)."""
    paths = {}
    ports = {}
    resets = {}
    for line_number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        where = "line %d" % line_number
        try:
            if len(fields) == 6:
                corner, side, kind, reset, delay, port = fields
                if kind != "reset" or reset not in RESETS or side not in SIDES:
                    problems.append("%s: unparsed names in %r" % (where, line.strip()))
                elif (corner, side, reset, port) in resets:
                    problems.append("%s: %s %s %s %s repeated" % (where, corner, side, reset, port))
                else:
                    resets[(corner, side, reset, port)] = number(delay)
                continue
            if len(fields) == 8:
                corner, side, interface, check, slack, arrival, required, port = fields
                key = (corner, side, interface, check)
                table, value = paths, tuple(number(text) for text in (slack, arrival, required)) + (port,)
            elif len(fields) == 7:
                corner, side, interface, check, edge, slack, port = fields
                key = (corner, side, interface, check, edge, port)
                table, value = ports, slack if slack in ("none", "unused") else number(slack)
            else:
                problems.append("%s: unparsed, %d fields" % (where, len(fields)))
                continue
        except ValueError:
            problems.append("%s: unparsed number in %r" % (where, line.strip()))
            continue
        if side not in SIDES or interface not in INTERFACES or check not in CHECKS:
            problems.append("%s: unparsed names in %r" % (where, line.strip()))
        elif len(key) == 6 and edge not in EDGES:
            problems.append("%s: unparsed edge in %r" % (where, line.strip()))
        elif key in table:
            problems.append("%s: %s repeated" % (where, " ".join(key)))
        else:
            table[key] = value
    return paths, ports, resets


def port_errors(corners, ports, problems):
    """{(corner, interface, check): [errors]} over the ports that the block times."""
    errors = {}
    for (corner, side, interface, check, edge, port), block in sorted(ports.items()):
        if side != "block" or corner not in corners:
            continue
        model = ports.get((corner, "model", interface, check, edge, port))
        name = "%s %s %s %s %s" % (corner, interface, port, check, edge)
        if model is None:
            problems.append("missing model row of %s" % name)
        elif block == "unused" or (block == "none" and model == "none"):
            continue
        elif block == "none":
            problems.append("%s: the model has an arc where the block has no path" % name)
        elif model in ("none", "unused"):
            problems.append("%s: the model has no arc where the block has a path" % name)
        else:
            errors.setdefault((corner, interface, check), []).append((model - block, port, edge))
    for (corner, side, interface, check, edge, port) in ports:
        if side == "model" and (corner, "block", interface, check, edge, port) not in ports:
            problems.append("missing block row of %s %s %s %s %s" % (corner, interface, port, check, edge))
    return errors


def reset_errors(corners, resets, problems):
    """[(corner, reset, port, block delay, model delay)] over the outputs that a reset reaches in the block."""
    errors = []
    for corner in corners:
        if not any(key[:2] == (corner, "block") for key in resets):
            problems.append("missing reset rows of %s" % corner)
    for (corner, side, reset, port), block in resets.items():
        if side != "block" or corner not in corners:
            continue
        model = resets.get((corner, "model", reset, port))
        if model is None:
            problems.append("%s %s to %s: the model has no arc where the block has a path" % (corner, reset, port))
        else:
            errors.append((corner, reset, port, block, model))
    for (corner, side, reset, port) in resets:
        if side == "model" and corner in corners and (corner, "block", reset, port) not in resets:
            problems.append("%s %s to %s: the model has an arc where the block has no path" % (corner, reset, port))
    errors.sort(key=lambda row: (RESETS.index(row[1]), port_order(row[2]), corners.index(row[0])))
    return errors


def print_table(header, rows):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", help="rows of scripts/port_timing.tcl")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--corners", required=True, help="corners, separated by spaces")
    parser.add_argument("--target", default="views", help="make target that ran the port timing")
    options = parser.parse_args()
    corners = options.corners.split()

    problems = []
    paths, ports, resets = read_rows(options.table, problems)
    for corner in corners:
        for interface in INTERFACES:
            for check in CHECKS:
                for side in SIDES:
                    if (corner, side, interface, check) not in paths:
                        problems.append("missing %s %s %s %s" % (corner, side, interface, check))
                    if not any(key[:4] == (corner, side, interface, check) for key in ports):
                        problems.append("missing port rows of %s %s %s %s" % (corner, side, interface, check))
    errors = port_errors(corners, ports, problems)
    reset_rows = reset_errors(corners, resets, problems)

    # Error is the model's slack less the block's: positive is optimistic
    optimistic = []
    for key, values in sorted(errors.items()):
        bad = sorted(value for value in values if value[0] > 0)
        if bad:
            error, port, edge = bad[-1]
            optimistic.append("%s %s %s: %d of %d arcs optimistic, up to %+.2f ps at %s %s" % (
                key[0], key[1], key[2], len(bad), len(values), error, port, edge))
    for (corner, side, interface, check), model in sorted(paths.items()):
        block = paths.get((corner, "block", interface, check))
        if side == "model" and block and model[0] > block[0]:
            optimistic.append("%s %s %s: worst path %+.1f ps optimistic" % (corner, interface, check,
                                                                          model[0] - block[0]))
    for corner, reset, port, block, model in reset_rows:
        if model < block:
            optimistic.append("%s %s to %s: reset arc %+.2f ps optimistic" % (corner, reset, port, block - model))
    if problems:
        for problem in problems + optimistic:
            print("port_table: " + problem, file=sys.stderr)
        sys.exit(1)

    print(".. Written by scripts/port_table.py from the port timing of make %s" % options.target)
    print()
    print("Revision %s, worst port path of each interface and check (ps). Arrival and required times of the block "
          "are at its registers, those of the model at its pins. Error is the model's slack less the block's, "
          "positive where the model is optimistic." % options.revision)
    print()
    rows = []
    for interface in INTERFACES:
        for check in CHECKS:
            for corner in corners:
                block = paths[(corner, "block", interface, check)]
                model = paths[(corner, "model", interface, check)]
                rows.append((LABELS[interface], check, corner, "%.1f" % block[1], "%.1f" % block[2],
                             "%.1f" % block[0], "%.1f" % model[1], "%.1f" % model[2], "%.1f" % model[0],
                             "%+.1f" % (model[0] - block[0])))
    print_table(("Interface", "Check", "Corner", "Block arr.", "Block req.", "Block slack",
                 "Model arr.", "Model req.", "Model slack", "Error"), rows)
    print()

    print("Revision %s, error of every port at each edge and check (ps), as the least and the most pessimistic "
          "over the interface's ports." % options.revision)
    print()
    rows = []
    worst = {check: [-math.inf, math.inf] for check in CHECKS}
    for interface in INTERFACES:
        for check in CHECKS:
            row = [LABELS[interface], check]
            for corner in corners:
                values = [error for error, port, edge in errors.get((corner, interface, check), [])]
                if values:
                    worst[check][0] = max(worst[check][0], max(values))
                    worst[check][1] = min(worst[check][1], min(values))
                    row.append("%+.2f to %+.2f" % (max(values), min(values)))
                else:
                    row.append("no port timed")
            count = len(errors.get((corners[0], interface, check), []))
            rows.append(tuple(row[:2] + ["%d" % count] + row[2:]))
    print_table(("Interface", "Check", "Arcs") + tuple(corners), rows)
    print()
    for check in CHECKS:
        print("Error of every %s arc: %+.2f to %+.2f ps." % (check, worst[check][0], worst[check][1]))
    print()

    print("Revision %s, delay from each reset to every output that it reaches (ps). The block's path and the model's "
          "arc are timed under the reset's maximum delay and are left out of the slacks above. Error is the block's "
          "delay less the model's, positive where the model is optimistic." % options.revision)
    print()
    rows = [(reset, port, corner, "%.2f" % block, "%.2f" % model, "%+.2f" % (block - model))
            for corner, reset, port, block, model in reset_rows]
    print_table(("Reset", "Output", "Corner", "Block delay", "Model delay", "Error"), rows)
    print()
    errors = [block - model for corner, reset, port, block, model in reset_rows]
    print("Error of every reset arc: %+.2f to %+.2f ps." % (max(errors), min(errors)))
    if optimistic:
        for problem in optimistic:
            print("port_table: " + problem, file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
