#!/usr/bin/env python3
# ==============================================================================
# moved_pin.py : DEF with one south pin moved
# ==============================================================================
"""Copy a DEF with req_ready[0] moved east by one M5 track."""

import re
import sys

M5_PITCH = 48
MOVED_PIN = "req_ready[0]"

PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: moved_pin.py IN.def OUT.def")
    section = None
    pin = None
    moved = None
    with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["PINS"]:
                section = "PINS"
            elif words[:1] == ["END"]:
                section = None
            elif section == "PINS":
                if words[:1] == ["-"]:
                    pin = words[1]
                match = PLACEMENT.search(line)
                if pin == MOVED_PIN and match:
                    status, x, y, orientation = match.groups()
                    line = PLACEMENT.sub(f"+ {status} ( {int(x) + M5_PITCH} {y} ) {orientation}", line)
                    moved = f"({x}, {y}) to ({int(x) + M5_PITCH}, {y})"
            target.write(line)
    if moved is None:
        sys.exit(f"moved_pin.py: {sys.argv[1]} lacks a placed {MOVED_PIN}")
    print(f"moved_pin.py: moved {MOVED_PIN} from {moved} dbu")


if __name__ == "__main__":
    main()
