#!/usr/bin/env python3
# ==============================================================================
# bump_sources.py : sign-off feed points under the assumed bumps
# ==============================================================================
"""Write the [power] sources of sign-off from a DEF: points on the M9 straps
of each supply under every bump pad of that supply."""

import argparse
import re
import sys
from pathlib import Path

# Assumed bump array (um): each rail on a square pitch from the centre of one
# of its pads, the two rails half a pitch apart in x and y
BUMP_PITCH    = 50.0
PAD_SIZE      = 16.0
PAD_ORIGINS   = {"VDD": (35.5, 47.5), "VSS": (10.5, 22.5)}
FEED_LAYER    = "M9"
FEED_STEP     = 2.0
EDGE_MARGIN   = 0.05

NETS = ("VDD", "VSS")
WIRE_STARTS = ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD")


def fail(message):
    sys.exit(f"bump_sources.py: {message}")


# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------
def statements(lines):
    """Yield each ';'-terminated statement of a section as a token list."""
    tokens = []
    for line in lines:
        for token in line.split():
            if token == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(token)
    if tokens:
        yield tokens


def read_points(tokens, index, last=None):
    """Read '( x y [ext] )' groups from index; return the points and the next index."""
    points = []
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        if len(values) < 2 or "*" in values[:2] and last is None:
            fail(f"unreadable point {' '.join(tokens[index:close + 1])}")
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        last = (x, y)
        points.append(last)
        index = close + 1
    return points, index


def net_rectangles(tokens, layer):
    """Rectangles (dbu) of one special net's wires and RECT shapes on layer."""
    rectangles = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in WIRE_STARTS or token == "NEW":
            index += 1 if token == "NEW" else 2
            if tokens[index - 1] == "SHIELD":
                index += 1
            wire_layer, width = tokens[index], int(tokens[index + 1])
            index += 2
            while index < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            last = None
            while index < len(tokens) and tokens[index] not in ("NEW", "+"):
                points, index = read_points(tokens, index, last)
                if points:
                    last = points[-1]
                if wire_layer == layer:
                    for (x1, y1), (x2, y2) in zip(points, points[1:]):
                        half = width // 2
                        if x1 == x2:
                            rectangles.append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
                        elif y1 == y2:
                            rectangles.append((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
                        else:
                            fail(f"diagonal {layer} wire at {x1} {y1}")
                if index < len(tokens) and tokens[index] not in ("NEW", "+", "("):
                    index += 1
        elif token == "+" and index + 2 < len(tokens) and tokens[index + 1] == "RECT":
            rect_layer = tokens[index + 2]
            index += 3
            if index < len(tokens) and tokens[index] == "+" and tokens[index + 1] == "MASK":
                index += 3
            points, index = read_points(tokens, index)
            if rect_layer == layer:
                (x1, y1), (x2, y2) = points
                rectangles.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        else:
            index += 1
    return rectangles


def read_def(path, layer):
    """Units, die outline and the layer's supply wires of a DEF."""
    units = None
    outline = None
    wires = {}
    section = []
    in_special = False
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if in_special:
                if stripped.startswith("END SPECIALNETS"):
                    break
                section.append(line)
            elif stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                outline = list(zip(numbers[0::2], numbers[1::2]))
            elif stripped.startswith("SPECIALNETS"):
                in_special = True
    if units is None or outline is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if not in_special:
        fail(f"{path} has no SPECIALNETS section")
    for tokens in statements(section):
        if len(tokens) > 1 and tokens[0] == "-" and tokens[1] in NETS:
            wires[tokens[1]] = net_rectangles(tokens, layer)
    if len(outline) == 2:
        (x1, y1), (x2, y2) = outline
        outline = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    scale = 1.0 / units
    outline = [(x * scale, y * scale) for x, y in outline]
    for net in NETS:
        if net not in wires:
            fail(f"{path} has no special net {net}")
        wires[net] = [tuple(value * scale for value in box) for box in wires[net]]
    return outline, wires


# ------------------------------------------------------------------------------
# Bump array
# ------------------------------------------------------------------------------
def inside_polygon(x, y, polygon):
    """Point in a rectilinear polygon, its edges counted as inside."""
    crossings = 0
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2):
            return True
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def pad_inside(x, y, half, polygon):
    corners = [(x - half, y - half), (x + half, y - half), (x + half, y + half), (x - half, y + half)]
    if not all(inside_polygon(cx, cy, polygon) for cx, cy in corners):
        return False
    return not any(x - half < px < x + half and y - half < py < y + half for px, py in polygon)


def bump_sites(outline, origin, pitch, pad):
    xs = [point[0] for point in outline]
    ys = [point[1] for point in outline]
    first_i = int((min(xs) - origin[0]) // pitch) - 1
    first_j = int((min(ys) - origin[1]) // pitch) - 1
    count_i = int((max(xs) - min(xs)) // pitch) + 3
    count_j = int((max(ys) - min(ys)) // pitch) + 3
    sites = []
    for j in range(first_j, first_j + count_j):
        for i in range(first_i, first_i + count_i):
            x = origin[0] + i * pitch
            y = origin[1] + j * pitch
            if pad_inside(x, y, pad / 2, outline):
                sites.append((round(x, 3), round(y, 3)))
    return sorted(sites, key=lambda site: (site[1], site[0]))


def feed_points(site, pad, rectangles, step, margin):
    """Points along the centre of every strap whose centre lies under the pad."""
    x, y = site
    half = pad / 2
    points = []
    for x1, y1, x2, y2 in rectangles:
        if x2 - x1 > y2 - y1:
            continue
        centre = (x1 + x2) / 2
        if not x - half <= centre <= x + half:
            continue
        count = int(round(pad / step))
        for k in range(count):
            feed_y = y - half + step / 2 + k * step
            if y1 + margin <= feed_y <= y2 - margin:
                points.append((round(centre, 3), round(feed_y, 3)))
    return sorted(set(points))


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------
def write_sources(path, source_def, sources, sites, origins, target):
    lines = [
        f"# Generated by scripts/bump_sources.py from {source_def} (make {target}); do not edit.",
        "# " + "=" * 78,
        f"# {Path(path).name} : feed points of the assumed bumps",
        "# " + "=" * 78,
        f"# Pads of {PAD_SIZE:g} um on a {BUMP_PITCH:g} um pitch for each rail, points every "
        f"{FEED_STEP:g} um on the {FEED_LAYER} straps",
    ] + [
        f"# {net:<4} {len(sites[net]):3d} pads at ({origins[net][0]:g} + {BUMP_PITCH:g} i, "
        f"{origins[net][1]:g} + {BUMP_PITCH:g} j), {len(sources[net])} points"
        for net in NETS
    ] + [
        "",
        "[power]",
    ]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        for x, y in sources[net]:
            lines.append(f'  ["{FEED_LAYER}", {x:.3f}, {y:.3f}],')
        lines.append("]")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of the design with its supply grid")
    parser.add_argument("output", help="TOML file to write")
    parser.add_argument("--sites", help="also write the pad centres to this CSV file")
    parser.add_argument("--origin", nargs=3, action="append", default=[], metavar=("NET", "X", "Y"),
                        help="centre of one pad of NET (um) in place of the assumed array's, for trials")
    parser.add_argument("--target", default="bump_sources", help="make target named in the file's first line")
    arguments = parser.parse_args()
    origins = dict(PAD_ORIGINS)
    for net, x, y in arguments.origin:
        if net not in NETS:
            fail(f"--origin names {net}, not a supply")
        origins[net] = (float(x), float(y))

    outline, wires = read_def(arguments.def_file, FEED_LAYER)
    sites = {}
    sources = {}
    missing = []
    for net in NETS:
        sites[net] = bump_sites(outline, origins[net], BUMP_PITCH, PAD_SIZE)
        if not sites[net]:
            fail(f"no {net} pad lies over the outline")
        sources[net] = []
        for site in sites[net]:
            points = feed_points(site, PAD_SIZE, wires[net], FEED_STEP, EDGE_MARGIN)
            if not points:
                missing.append(f"{net} pad at ({site[0]:g}, {site[1]:g})")
            sources[net].extend(points)

    for net in NETS:
        print(f"bump_sources: {net} {len(sites[net])} pads, {len(sources[net])} points "
              f"on {len(wires[net])} {FEED_LAYER} wires")
    if missing:
        for pad in missing:
            print(f"bump_sources: ERROR {pad} has no {FEED_LAYER} strap of its net under it")
        fail(f"{len(missing)} pads without a strap, {arguments.output} not written")

    write_sources(arguments.output, arguments.def_file, sources, sites, origins, arguments.target)
    if arguments.sites:
        rows = ["net,x_um,y_um"] + [f"{net},{x:g},{y:g}" for net in NETS for x, y in sites[net]]
        Path(arguments.sites).write_text("\n".join(rows) + "\n")
    print(f"bump_sources: wrote {arguments.output}")


if __name__ == "__main__":
    main()
