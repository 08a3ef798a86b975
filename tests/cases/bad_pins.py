#!/usr/bin/env python3
# ==============================================================================
# bad_pins.py : revision B DEF with moved pins, flipped macro
# ==============================================================================
"""Copy a revision B DEF with one west pin and one pin on the west edge of
the notch moved north by one M4 track, and the first macro mirrored."""

import re
import sys

M4_PITCH = 48
MOVED_PINS = ("mem_rdata[0]", "rsp_tag[16]")
MIRRORED = {"N": "FN", "FN": "N", "S": "FS", "FS": "S", "E": "FE", "FE": "E", "W": "FW", "FW": "W"}

PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bad_pins.py REV_B.def OUT.def")
    section = None
    pin = None
    moved = []
    macro = None
    with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
        for line in source:
            words = line.split()
            if words[:1] in (["PINS"], ["COMPONENTS"]):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            elif section == "PINS":
                if words[:1] == ["-"]:
                    pin = words[1]
                match = PLACEMENT.search(line)
                if pin in MOVED_PINS and match:
                    status, x, y, orientation = match.groups()
                    line = PLACEMENT.sub(f"+ {status} ( {x} {int(y) + M4_PITCH} ) {orientation}", line)
                    moved.append(pin)
            elif section == "COMPONENTS" and macro is None and words[:1] == ["-"] and "_ASAP7_75t_" not in words[2]:
                match = PLACEMENT.search(line)
                if match:
                    status, x, y, orientation = match.groups()
                    line = PLACEMENT.sub(f"+ {status} ( {x} {y} ) {MIRRORED[orientation]}", line)
                    macro = f"{words[1]} {orientation} to {MIRRORED[orientation]}"
            target.write(line)
    if sorted(moved) != sorted(MOVED_PINS) or macro is None:
        sys.exit(f"bad_pins.py: {sys.argv[1]} lacks a placed {', '.join(MOVED_PINS)} or macro")
    print(f"bad_pins.py: moved {' and '.join(moved)} by {M4_PITCH} dbu, mirrored {macro}")


if __name__ == "__main__":
    main()
