#!/usr/bin/env python3
# ==============================================================================
# repair_recovery.py : area file crediting only post-placement repair buffers
# ==============================================================================
# Writes revision B's area file with its downsized cells replaced by buffers
# that repair added after placement, as many as there are up to their count,
# each claimed as a BUFx12f brought down to its present size. Clock tree
# buffers are left out. The floorplan
# check must refuse every one.
import re
import sys

area_file, def_file, placed_file = sys.argv[1:4]

placed = set()
with open(placed_file) as stream:
    for line in stream:
        if line.strip() and not line.startswith("#"):
            placed.add(line.split()[0])

repair = []
with open(def_file) as stream:
    in_components = False
    for line in stream:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(BUFx\w+_ASAP7_75t_\S+)", line)
            if match and match.group(1) not in placed and not match.group(1).startswith("clkbuf"):
                repair.append((match.group(1), match.group(2)))

with open(area_file) as stream:
    lines = stream.read().splitlines()
resized = [line for line in lines if line.startswith("resized ")]
if not repair:
    sys.exit("repair_recovery.py: no buffer that placement never saw")

print("# Case of tests/cases/repair_recovery.py: repair buffers offered as recovery")
for line in lines:
    if not line.startswith("resized ") and not line.startswith("#"):
        print(line)
for name, master in repair[:len(resized)]:
    claimed = re.sub(r"BUFx\w+?_", "BUFx12f_", master, count=1)
    print(f"resized {name} {claimed} {master}")
