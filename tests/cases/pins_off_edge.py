#!/usr/bin/env python3
# ==============================================================================
# pins_off_edge.py : DEF with two pins off their places
# ==============================================================================
"""Copy a revision C DEF with rsp_valid[2] moved from the east edge to the
middle of the north edge and req_ready[0] moved 30 um west, out of the
handshake group. Both keep their layer, shape and orientation."""

import re
import sys

NORTH_PIN  = "rsp_valid[2]"
WEST_PIN   = "req_ready[0]"
WEST_SHIFT = 30.0

PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
RECTANGLE = re.compile(r"\+ LAYER \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
DIEAREA   = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pins_off_edge.py IN.def OUT.def")
    units = None
    die = None
    section = None
    pin = None
    shape_top = None
    moved = {}
    with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
        for line in source:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif DIEAREA.match(line):
                die = [int(value) for value in DIEAREA.match(line).groups()]
            elif words[:1] == ["PINS"]:
                section = "PINS"
            elif words[:1] == ["END"]:
                section = None
            elif section == "PINS":
                if words[:1] == ["-"]:
                    pin = words[1]
                    shape_top = None
                rectangle = RECTANGLE.search(line)
                if rectangle:
                    shape_top = max(int(rectangle.group(2)), int(rectangle.group(4)))
                match = PLACEMENT.search(line)
                if match and pin in (NORTH_PIN, WEST_PIN):
                    status, x, y, orientation = match.groups()
                    if pin == WEST_PIN:
                        if units is None:
                            sys.exit("pins_off_edge.py: no UNITS before PINS")
                        new_x, new_y = int(x) - round(WEST_SHIFT * units), int(y)
                    else:
                        # Only an upright shape can be set against the top edge by its offset
                        if die is None or shape_top is None or orientation != "N":
                            sys.exit(f"pins_off_edge.py: {NORTH_PIN} needs DIEAREA, one LAYER shape and orientation N")
                        new_x, new_y = (die[0] + die[2]) // 2, die[3] - shape_top
                    line = PLACEMENT.sub(f"+ {status} ( {new_x} {new_y} ) {orientation}", line)
                    moved[pin] = f"({x}, {y}) to ({new_x}, {new_y})"
            target.write(line)
    for name in (NORTH_PIN, WEST_PIN):
        if name not in moved:
            sys.exit(f"pins_off_edge.py: {sys.argv[1]} lacks a placed {name}")
    print(f"pins_off_edge.py: moved {NORTH_PIN} from {moved[NORTH_PIN]} and {WEST_PIN} from {moved[WEST_PIN]} dbu")


if __name__ == "__main__":
    main()
