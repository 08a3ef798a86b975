#!/usr/bin/env python3
# ==============================================================================
# compare_pins.py : pins, macros and cells of two revisions
# ==============================================================================
"""Compare pins, macros and standard cells of revision B with revision A.
With --identical, a layout on revision A's outline (a speed grade) must have
the same outline, macros and every pin alike in name, layer, shape and
position."""

import re
import sys

# Pins of the notch sit 0.12 um inside its edges, so a pin counts as on an
# edge when its shapes come within EDGE_DISTANCE (um) of it.
EDGE_DISTANCE = 0.5
MOVED_LIMIT   = 0.25
LISTED        = 3

# A standard cell is an ASAP7 master other than fill, decap and tap cells, and
# any master outside the library is a macro. A standard cell has moved when
# revision B lacks it or places it at another location or orientation.
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
STATUSES      = ("PLACED", "FIXED", "COVER")

PIN_IGNORED = {"NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY",
               "GROUNDSENSITIVITY", "USE"}
COMPONENT_IGNORED = {"EEQMASTER", "SOURCE", "MASKSHIFT", "HALO", "ROUTEHALO",
                     "WEIGHT", "REGION", "PROPERTY"}

# DEF orientations as maps of a pin shape about its origin
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class ParseError(Exception):
    pass


# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------
class NumberedLines:
    """Lines of a file that remember the number of the last one read."""

    def __init__(self, stream):
        self.stream = stream
        self.number = 0

    def __iter__(self):
        return self

    def __next__(self):
        line = next(self.stream)
        self.number += 1
        return line


def statements(lines, section):
    """Yield the tokens of each statement up to END section."""
    tokens = []
    for line in lines:
        words = line.split()
        if not tokens and words[:2] == ["END", section]:
            return
        for word in words:
            if word == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(word)
    raise ParseError(f"no END {section}")


def option_groups(tokens):
    """Split the '+ KEYWORD ...' options of a statement."""
    groups = []
    for token in tokens:
        if token == "+":
            groups.append([])
        elif not groups:
            raise ParseError(f"unexpected {token}")
        else:
            groups[-1].append(token)
    if any(not group for group in groups):
        raise ParseError("empty option")
    return groups


def read_points(words):
    points = []
    index = 0
    while index < len(words):
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise ParseError(f"bad point in {' '.join(words)}")
        points.append((int(words[index + 1]), int(words[index + 2])))
        index += 4
    return points


def read_placement(group):
    if len(group) != 6 or group[1] != "(" or group[4] != ")" or group[5] not in ORIENTATIONS:
        raise ParseError(f"bad placement {' '.join(group)}")
    return int(group[2]), int(group[3]), group[5]


def read_pin(tokens):
    """Name, supply flag and absolute shapes (kind, layer, points) of a pin."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise ParseError("pin statement does not start with '-'")
    name = tokens[1]
    supply = False
    ports = []
    for group in option_groups(tokens[2:]):
        keyword = group[0]
        if keyword == "PORT":
            ports.append({"shapes": [], "placement": None})
            continue
        if keyword == "SPECIAL" or keyword == "USE" and group[1:] in (["POWER"], ["GROUND"]):
            supply = True
        if keyword in PIN_IGNORED or keyword.startswith("ANTENNA"):
            continue
        if not ports:
            ports.append({"shapes": [], "placement": None})
        port = ports[-1]
        if keyword in ("LAYER", "POLYGON", "VIA"):
            words = group[2:]
            while words and words[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                words = words[2:]
            points = read_points(words)
            if (keyword == "LAYER" and len(points) != 2 or keyword == "VIA" and len(points) != 1
                    or keyword == "POLYGON" and len(points) < 3):
                raise ParseError(f"pin {name}: bad {keyword} shape")
            port["shapes"].append((keyword, group[1], points))
        elif keyword in STATUSES:
            port["placement"] = read_placement(group)
        else:
            raise ParseError(f"pin {name}: unknown option {keyword}")

    shapes = []
    for port in ports:
        if port["placement"] is None or not port["shapes"]:
            raise ParseError(f"pin {name}: port without placement or shape")
        x, y, orientation = port["placement"]
        turn = ORIENTATIONS[orientation]
        for kind, layer, points in port["shapes"]:
            moved = [turn(px, py) for px, py in points]
            moved = [(px + x, py + y) for px, py in moved]
            if kind == "LAYER":
                (x1, y1), (x2, y2) = moved
                moved = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
            shapes.append((kind, layer, tuple(moved)))
    if not shapes:
        raise ParseError(f"pin {name}: no shape")
    return name, supply, sorted(shapes)


def read_component(tokens):
    """Name, master and placement (x, y, orientation or None) of a component."""
    if len(tokens) < 3 or tokens[0] != "-":
        raise ParseError("component statement does not start with '- name master'")
    placement = None
    for group in option_groups(tokens[3:]):
        keyword = group[0]
        if keyword in STATUSES:
            placement = read_placement(group)
        elif keyword != "UNPLACED" and keyword not in COMPONENT_IGNORED:
            raise ParseError(f"component {tokens[1]}: unknown option {keyword}")
    return tokens[1], tokens[2], placement


def section_count(words, section):
    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
        raise ParseError(f"bad {section} header")
    return int(words[1])


def read_def(path):
    """UNITS, DIEAREA, PINS and COMPONENTS of a DEF; the rest is skipped."""
    units = None
    outline = None
    pins = None
    components = None
    with open(path) as stream:
        lines = NumberedLines(stream)
        for line in lines:
            words = line.split()
            if not words:
                continue
            try:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    if words[-1] != ";":
                        raise ParseError("DIEAREA on more than one line")
                    outline = read_points(words[1:-1])
                elif words[0] in ("PINS", "COMPONENTS"):
                    section = words[0]
                    declared = section_count(words, section)
                    entries = {}
                    for tokens in statements(lines, section):
                        if section == "PINS":
                            name, supply, shapes = read_pin(tokens)
                            entries[name] = (supply, shapes)
                        else:
                            name, master, placement = read_component(tokens)
                            entries[name] = (master, placement)
                    if len(entries) != declared:
                        raise ParseError(f"{section} declares {declared}, {len(entries)} read")
                    if section == "PINS":
                        pins = entries
                    else:
                        components = entries
            except (ParseError, ValueError, IndexError) as error:
                raise ParseError(f"{path}: line {lines.number}: {error}")
            if None not in (units, outline, pins, components):
                break
    for value, label in ((units, "UNITS"), (outline, "DIEAREA"), (pins, "PINS"), (components, "COMPONENTS")):
        if value is None:
            raise ParseError(f"{path}: no {label}")
    if len(outline) == 2:
        (x1, y1), (x2, y2) = outline
        outline = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    if len(outline) < 4:
        raise ParseError(f"{path}: DIEAREA has {len(outline)} points")
    return units, outline, pins, components


# ------------------------------------------------------------------------------
# Outline and edges
# ------------------------------------------------------------------------------
def counterclockwise(outline):
    """Outline counterclockwise, starting at its lowest, then leftmost vertex."""
    area = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]))
    points = list(outline) if area > 0 else list(reversed(outline))
    first = points.index(min(points, key=lambda point: (point[1], point[0])))
    return points[first:] + points[:first]


def edges(outline):
    """Named edges (name, axis, position, low, high) of a rectilinear outline."""
    points = counterclockwise(outline)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    named = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 != x2 and y1 != y2:
            raise ParseError("DIEAREA is not rectilinear")
        if y1 == y2:
            facing = "south" if x2 > x1 else "north"
            outer = y1 == (min(ys) if facing == "south" else max(ys))
            edge = ("y", y1, min(x1, x2), max(x1, x2))
        else:
            facing = "east" if y2 > y1 else "west"
            outer = x1 == (max(xs) if facing == "east" else min(xs))
            edge = ("x", x1, min(y1, y2), max(y1, y2))
        opposite = {"north": "south", "south": "north", "east": "west", "west": "east"}[facing]
        named.append((facing if outer else f"notch_{opposite}",) + edge)
    names = [edge[0] for edge in named]
    if len(set(names)) != len(names):
        raise ParseError("DIEAREA has more than one edge facing the same way on the same side")
    return named


def bounding_box(shapes):
    points = [point for _, _, shape in shapes for point in shape]
    return (min(x for x, _ in points), min(y for _, y in points),
            max(x for x, _ in points), max(y for _, y in points))


def edge_of(shapes, named_edges, tolerance):
    x1, y1, x2, y2 = bounding_box(shapes)
    centre = ((x1 + x2) / 2, (y1 + y2) / 2)
    best = None
    for name, axis, position, low, high in named_edges:
        along, low_side, high_side = (centre[0], y1, y2) if axis == "y" else (centre[1], x1, x2)
        if not low <= along <= high:
            continue
        distance = 0 if low_side <= position <= high_side else min(abs(low_side - position), abs(high_side - position))
        if distance <= tolerance and (best is None or distance < best[0]):
            best = (distance, name)
    return best[1] if best else "interior"


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def translated(shapes, dx, dy):
    return sorted((kind, layer, tuple((x + dx, y + dy) for x, y in points)) for kind, layer, points in shapes)


def offset(before, after):
    """Common (dx, dy) that maps one shape list onto the other, or None."""
    if sorted((kind, layer) for kind, layer, _ in before) != sorted((kind, layer) for kind, layer, _ in after):
        return None
    box_before = bounding_box(before)
    box_after = bounding_box(after)
    dx = box_after[0] - box_before[0]
    dy = box_after[1] - box_before[1]
    return (dx, dy) if translated(before, dx, dy) == after else None


def microns(value, units):
    return f"{value / units:.3f}"


def position(shapes, units):
    x1, y1, x2, y2 = bounding_box(shapes)
    return f"({microns((x1 + x2) / 2, units)}, {microns((y1 + y2) / 2, units)})"


def pin_change(name, before, after, units, other="REV_B"):
    if after is None:
        return f"{name} missing from {other}"
    layers_before = "/".join(sorted({layer for _, layer, _ in before}))
    layers_after = "/".join(sorted({layer for _, layer, _ in after}))
    if layers_before != layers_after:
        return f"{name} layer {layers_before} to {layers_after}"
    if offset(before, after) is None:
        return f"{name} shape changed"
    return f"{name} moved from {position(before, units)} to {position(after, units)}"


def listing(problems):
    shown = "; ".join(problems[:LISTED])
    if len(problems) > LISTED:
        shown += f"; and {len(problems) - LISTED} more"
    return shown


def compare_outline(outline_a, outline_b, units):
    points_a = counterclockwise(outline_a)
    points_b = counterclockwise(outline_b)
    south_a = min(y for _, y in points_a)
    shift = min(y for _, y in points_b) - south_a
    expected = counterclockwise([(x, y + shift if y == south_a else y) for x, y in points_a])
    detail = f"south edge moved {microns(shift, units)} um, other edges kept"
    if points_b != expected:
        drawn = " ".join(f"({microns(x, units)}, {microns(y, units)})" for x, y in points_b)
        return False, f"REV_B outline {drawn} is not REV_A's with only the south edge moved", shift
    return True, detail, shift


def compare_identical(names, pins_a, pins_b, units, other="REV_B"):
    problems = []
    for name in names:
        before = pins_a[name][1]
        after = pins_b[name][1] if name in pins_b else None
        if before != after:
            problems.append(pin_change(name, before, after, units, other))
    if problems:
        return False, f"{len(problems)} of {len(names)} differ: {listing(problems)}"
    return True, f"{len(names)} identical"


def compare_supply(names, pins_a, pins_b):
    problems = []
    for name in names:
        if name not in pins_b:
            problems.append(f"{name} missing from REV_B")
        elif not pins_b[name][0]:
            problems.append(f"{name} is not a supply pin in REV_B")
        elif {layer for _, layer, _ in pins_a[name][1]} != {layer for _, layer, _ in pins_b[name][1]}:
            problems.append(f"{name} changed layer")
    if problems:
        return False, f"{len(problems)} of {len(names)} differ: {listing(problems)}"
    return True, f"{len(names)} in both, on the same layers (their straps follow the outline)"


def compare_south(names, pins_a, pins_b, expected_shift, units):
    problems = []
    shifts = {}
    for name in names:
        before = pins_a[name][1]
        after = pins_b[name][1] if name in pins_b else None
        if after is None:
            problems.append(f"{name} missing from REV_B")
            continue
        moved = offset(before, after)
        if moved is None:
            problems.append(pin_change(name, before, after, units))
            continue
        dx, dy = moved
        if dx:
            problems.append(f"{name} moved {microns(dx, units)} um in x")
        shifts.setdefault(dy, []).append(name)

    order_a = sorted(names, key=lambda name: (bounding_box(pins_a[name][1])[0], name))
    present = [name for name in order_a if name in pins_b]
    order_b = sorted(present, key=lambda name: (bounding_box(pins_b[name][1])[0], name))
    for index, (first, second) in enumerate(zip(present, order_b)):
        if first != second:
            problems.append(f"order changed at position {index}: {second} where REV_A has {first}")
            break

    if len(shifts) > 1:
        counted = sorted(shifts.items(), key=lambda item: -len(item[1]))
        spread = ", ".join(f"{microns(dy, units)} um for {len(pins)} ({pins[0]})" for dy, pins in counted)
        problems.append(f"y shift differs between pins: {spread}")
    elif shifts and next(iter(shifts)) != expected_shift:
        problems.append(f"y shift {microns(next(iter(shifts)), units)} um, "
                        f"but the south edge moved {microns(expected_shift, units)} um")

    if problems:
        return False, f"{len(names)} pins: {listing(problems)}"
    shift = next(iter(shifts)) if shifts else expected_shift
    return True, f"{len(names)} pins keep their order along x, layer and shape, y shift {microns(shift, units)} um"


def standard_cell(master):
    return bool(STANDARD_CELL.search(master)) and not master.startswith(PHYSICAL_ONLY)


def compare_macros(components_a, components_b, units, other="REV_B"):
    macros_a = {name for name, (master, _) in components_a.items() if not STANDARD_CELL.search(master)}
    macros_b = {name for name, (master, _) in components_b.items() if not STANDARD_CELL.search(master)}
    problems = [f"{name} missing from {other}" for name in sorted(macros_a - macros_b)]
    problems += [f"{name} missing from REV_A" for name in sorted(macros_b - macros_a)]
    for name in sorted(macros_a & macros_b):
        master_a, placement_a = components_a[name]
        master_b, placement_b = components_b[name]
        if master_a != master_b:
            problems.append(f"{name} master {master_a} to {master_b}")
        elif placement_a is None or placement_b is None:
            problems.append(f"{name} is unplaced")
        elif placement_a[:2] != placement_b[:2]:
            problems.append(f"{name} moved from ({microns(placement_a[0], units)}, {microns(placement_a[1], units)}) "
                            f"to ({microns(placement_b[0], units)}, {microns(placement_b[1], units)})")
        elif placement_a[2] != placement_b[2]:
            problems.append(f"{name} orientation {placement_a[2]} to {placement_b[2]}")
    if not macros_a:
        return False, "REV_A has no macro"
    masters = {}
    for name in macros_a:
        masters[components_a[name][0]] = masters.get(components_a[name][0], 0) + 1
    kinds = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
    if problems:
        return False, f"{len(problems)} of {len(macros_a)} differ: {listing(problems)}"
    return True, f"{len(macros_a)} at the same position and orientation ({kinds})"


def compare_cells(components_a, components_b):
    cells = [name for name, (master, _) in components_a.items() if standard_cell(master)]
    if not cells:
        return False, "REV_A has no standard cell"
    removed = 0
    moved = 0
    for name in cells:
        if name not in components_b:
            removed += 1
        elif components_b[name][1] != components_a[name][1]:
            moved += 1
    added = sum(1 for name, (master, _) in components_b.items()
                if standard_cell(master) and name not in components_a)
    share = (moved + removed) / len(cells)
    detail = (f"{moved + removed} of {len(cells)} standard cells ({100 * share:.2f} %, limit "
              f"{100 * MOVED_LIMIT:.0f} %), {removed} of them not in REV_B, {added} new in REV_B")
    return share <= MOVED_LIMIT, detail


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def compare(path_a, path_b):
    units, outline_a, pins_a, components_a = read_def(path_a)
    units_b, outline_b, pins_b, components_b = read_def(path_b)
    if units_b != units:
        raise ParseError(f"UNITS differ: {units} in REV_A, {units_b} in REV_B")

    named_edges = edges(outline_a)
    classes = {name: [] for name, *_ in named_edges}
    classes["interior"] = []
    supply = []
    for name in sorted(pins_a):
        is_supply, shapes = pins_a[name]
        if is_supply:
            supply.append(name)
        else:
            classes[edge_of(shapes, named_edges, EDGE_DISTANCE * units)].append(name)

    results = []
    passed, detail, shift = compare_outline(outline_a, outline_b, units)
    results.append(("outline", passed, detail))

    extra = sorted(set(pins_b) - set(pins_a))
    missing = sorted(set(pins_a) - set(pins_b))
    if extra or missing:
        problems = [f"{name} missing from REV_B" for name in missing]
        problems += [f"{name} missing from REV_A" for name in extra]
        results.append(("pin_names", False, f"{len(problems)} pins in one file only: {listing(problems)}"))
    else:
        results.append(("pin_names", True, f"{len(pins_a)} pins in both files"))

    for name in ("west", "north", "notch_south", "notch_west"):
        if classes.get(name):
            results.append((f"{name}_pins",) + compare_identical(classes[name], pins_a, pins_b, units))
        else:
            results.append((f"{name}_pins", False, "REV_A has no pin on this edge"))
    for name in ("east", "notch_north", "notch_east", "interior"):
        if classes.get(name):
            results.append((f"{name}_pins",) + compare_identical(classes[name], pins_a, pins_b, units))
    results.append(("supply_pins",) + compare_supply(supply, pins_a, pins_b))

    if classes["south"]:
        results.append(("south_pin_order",) + compare_south(classes["south"], pins_a, pins_b, shift, units))
    else:
        results.append(("south_pin_order", False, "REV_A has no pin on the south edge"))
    results.append(("macros",) + compare_macros(components_a, components_b, units))
    results.append(("cells_moved",) + compare_cells(components_a, components_b))
    return results


def compare_same_outline(path_a, path_b):
    """Outline, macros and every pin of a layout that keeps revision A's slot."""
    other = "OTHER"
    units, outline_a, pins_a, components_a = read_def(path_a)
    units_b, outline_b, pins_b, components_b = read_def(path_b)
    if units_b != units:
        raise ParseError(f"UNITS differ: {units} in REV_A, {units_b} in {other}")

    named_edges = edges(outline_a)
    classes = {name: [] for name, *_ in named_edges}
    classes["interior"] = []
    supply = []
    for name in sorted(pins_a):
        is_supply, shapes = pins_a[name]
        if is_supply:
            supply.append(name)
        else:
            classes[edge_of(shapes, named_edges, EDGE_DISTANCE * units)].append(name)

    results = []
    points_a = counterclockwise(outline_a)
    points_b = counterclockwise(outline_b)
    if points_a == points_b:
        results.append(("outline", True, f"identical, {len(points_a)} vertices"))
    else:
        drawn = " ".join(f"({microns(x, units)}, {microns(y, units)})" for x, y in points_b)
        results.append(("outline", False, f"{other} outline {drawn} is not REV_A's"))

    extra = sorted(set(pins_b) - set(pins_a))
    missing = sorted(set(pins_a) - set(pins_b))
    if extra or missing:
        problems = [f"{name} missing from {other}" for name in missing]
        problems += [f"{name} missing from REV_A" for name in extra]
        results.append(("pin_names", False, f"{len(problems)} pins in one file only: {listing(problems)}"))
    else:
        results.append(("pin_names", True, f"{len(pins_a)} pins in both files"))

    for name in ("south", "west", "north", "notch_south", "notch_west"):
        if classes.get(name):
            results.append((f"{name}_pins",) + compare_identical(classes[name], pins_a, pins_b, units, other))
        else:
            results.append((f"{name}_pins", False, "REV_A has no pin on this edge"))
    for name in ("east", "notch_north", "notch_east", "interior"):
        if classes.get(name):
            results.append((f"{name}_pins",) + compare_identical(classes[name], pins_a, pins_b, units, other))
    if supply:
        results.append(("supply_pins",) + compare_identical(supply, pins_a, pins_b, units, other))
    else:
        results.append(("supply_pins", False, "REV_A has no supply pin"))

    alike = sum(1 for name in pins_a if name in pins_b and pins_a[name] == pins_b[name])
    results.append(("all_pins", alike == len(pins_a) == len(pins_b),
                    f"{alike} of {len(pins_a)} pins of REV_A identical in {other}, which has {len(pins_b)}"))
    results.append(("macros",) + compare_macros(components_a, components_b, units, other))
    return results


def main():
    arguments = sys.argv[1:]
    identical = arguments[:1] == ["--identical"]
    if identical:
        arguments = arguments[1:]
    if len(arguments) != 2:
        print("usage: compare_pins.py [--identical] REV_A.def REV_B.def", file=sys.stderr)
        return 1
    try:
        results = (compare_same_outline if identical else compare)(*arguments)
    except (ParseError, OSError) as error:
        print(f"FAIL parse {error}")
        return 1
    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'} {name} {detail}")
    failed = sum(1 for _, passed, _ in results if not passed)
    print(f"compare_pins.py: {failed} of {len(results)} checks failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
