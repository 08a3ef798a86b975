#!/usr/bin/env python3
# ==============================================================================
# abstract_lef.py : block abstract with the outline's own obstructions
# ==============================================================================
"""Rewrite the layout tool's abstract of the block for chip integration.

The obstructions of the routing layers are drawn over the outline only, so the
notch stays free for the neighbour, and the implant, well and pad layers are
not obstructed, since the chip's bumps land on the supply pins from above. A
revision whose outline does not start at the frame's origin gets its own
SIZE, ORIGIN and FOREIGN offset, so that its placement point is its
south-west corner.
"""
import argparse
import re
import sys

ROUTING = re.compile(r"^M\d+$")


def die_polygon(def_path):
    """Corners of DIEAREA in microns."""
    units = None
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if units is None:
                    sys.exit("abstract_lef: DIEAREA before UNITS in %s" % def_path)
                points = [(numbers[i] / units, numbers[i + 1] / units) for i in range(0, len(numbers), 2)]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                return points
            elif line.startswith("COMPONENTS"):
                break
    sys.exit("abstract_lef: no DIEAREA in %s" % def_path)


def slabs(points):
    """A rectilinear polygon as horizontal slabs (x0, y0, x1, y1)."""
    ys = sorted({y for _, y in points})
    edges = []
    for index, (xa, ya) in enumerate(points):
        xb, yb = points[(index + 1) % len(points)]
        if xa == xb and ya != yb:
            edges.append((xa, min(ya, yb), max(ya, yb)))
        elif xa != xb and ya != yb:
            sys.exit("abstract_lef: the outline is not rectilinear")
    rects = []
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, y0, y1 in edges if y0 < middle < y1)
        for left, right in zip(crossings[0::2], crossings[1::2]):
            if rects and rects[-1][0] == left and rects[-1][2] == right and rects[-1][3] == low:
                rects[-1] = (left, rects[-1][1], right, high)
            else:
                rects.append((left, low, right, high))
    return rects


def number(value):
    text = ("%.4f" % value).rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("raw", help="abstract written by the layout tool")
    parser.add_argument("def_file", help="final DEF of the same revision")
    parser.add_argument("output")
    options = parser.parse_args()

    points = die_polygon(options.def_file)
    rects = slabs(points)
    x_low = min(x for x, _ in points)
    y_low = min(y for _, y in points)
    width = max(x for x, _ in points) - x_low
    height = max(y for _, y in points) - y_low

    lines = open(options.raw).read().splitlines()
    output = []
    in_obs = False
    obs_layers = []
    seen_size = seen_foreign = False
    for line in lines:
        words = line.split()
        if in_obs:
            if words[:1] == ["LAYER"]:
                obs_layers.append(words[1])
            elif words == ["END"]:
                in_obs = False
                output.append("  OBS")
                for layer in obs_layers:
                    if not ROUTING.match(layer):
                        continue
                    output.append("    LAYER %s ;" % layer)
                    for x0, y0, x1, y1 in rects:
                        output.append("      RECT %s %s %s %s ;" % tuple(number(v) for v in (x0, y0, x1, y1)))
                output.append("  END")
            continue
        if words[:1] == ["OBS"]:
            in_obs = True
            continue
        if words[:1] == ["FOREIGN"]:
            seen_foreign = True
            output.append("  FOREIGN %s %s %s ;" % (words[1], number(-x_low), number(-y_low)))
            if x_low or y_low:
                output.append("  ORIGIN %s %s ;" % (number(-x_low), number(-y_low)))
            continue
        if words[:1] == ["ORIGIN"]:
            continue
        if words[:1] == ["SIZE"]:
            # The layout tool sizes the abstract from the frame's origin.
            seen_size = True
            output.append("  SIZE %s BY %s ;" % (number(width), number(height)))
            continue
        output.append(line)

    if not (seen_size and seen_foreign and obs_layers):
        sys.exit("abstract_lef: %s lacks SIZE, FOREIGN or OBS" % options.raw)
    if not any(ROUTING.match(layer) for layer in obs_layers):
        sys.exit("abstract_lef: no routing layer is obstructed in %s" % options.raw)
    output[0:0] = ["# Written by scripts/abstract_lef.py from the layout tool's abstract of the final layout"]
    with open(options.output, "w") as stream:
        stream.write("\n".join(output) + "\n")
    kept = [layer for layer in obs_layers if ROUTING.match(layer)]
    print("abstract_lef: %s, outline %s x %s at (%s, %s), %d slabs, obstructions on %s" %
          (options.output, number(width), number(height), number(x_low), number(y_low), len(rects), " ".join(kept)))


if __name__ == "__main__":
    main()
