#!/usr/bin/env python3
# ==============================================================================
# pin_sides.py : revision C's pins on their edges
# ==============================================================================
"""Check that every signal pin of revision C's routed DEF stands on its
interface's edge and layer, and that the request handshake group sits
together at the middle of the south edge."""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_pins import EDGE_DISTANCE, ParseError, bounding_box, edge_of, edges, listing, read_def  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETTINGS   = [os.path.join(REPOSITORY, "flow", name) for name in ("settings.tcl", "settings_c.tcl")]

HANDSHAKE_REACH = 10.0
PORTS           = 4
PAGE_BITS       = 36

# Ports of the block by interface and edge, as rtl/iommu.sv declares them
INTERFACES = [
    ("requests", "req_*", "south", [
        ("req_valid", 4), ("req_ready", 4), ("req_sid", 32), ("req_page", 144), ("req_write", 4), ("req_tag", 32)]),
    ("responses", "rsp_*", "east", [
        ("rsp_valid", 4), ("rsp_ready", 4), ("rsp_tag", 32), ("rsp_ppage", 160), ("rsp_status", 8)]),
    ("memory", "mem_*", "west", [
        ("mem_arvalid", 1), ("mem_arready", 1), ("mem_araddr", 48), ("mem_arid", 4), ("mem_arlen", 8),
        ("mem_arsize", 3), ("mem_arburst", 2), ("mem_rvalid", 1), ("mem_rready", 1), ("mem_rdata", 256),
        ("mem_rid", 4), ("mem_rresp", 2), ("mem_rlast", 1)]),
    ("control", "other", "north", [
        ("clk", 1), ("ctl_clk_en", 1), ("rst_n", 1), ("ctl_rst_n", 1), ("test_mode", 1), ("scan_en", 1),
        ("scan_in", 16), ("scan_out", 16),
        ("csr_awvalid", 1), ("csr_awready", 1), ("csr_awaddr", 12), ("csr_wvalid", 1), ("csr_wready", 1),
        ("csr_wdata", 32), ("csr_wstrb", 4), ("csr_bvalid", 1), ("csr_bready", 1), ("csr_bresp", 2),
        ("csr_arvalid", 1), ("csr_arready", 1), ("csr_araddr", 12), ("csr_rvalid", 1), ("csr_rready", 1),
        ("csr_rdata", 32), ("csr_rresp", 2), ("csr_irq", 1)]),
]

HANDSHAKE = [name for port in range(PORTS)
             for name in (f"req_valid[{port}]", f"req_page[{port * PAGE_BITS}]", f"req_ready[{port}]")]

SETTING = re.compile(r"^set\s+(\w+)\s+(.*?)\s*$")


# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
def read_settings(paths):
    """Top-level plain assignments of the settings files, the later winning."""
    values = {}
    for path in paths:
        with open(path) as stream:
            for line in stream:
                match = SETTING.match(line)
                if match:
                    values[match.group(1)] = match.group(2)
    return values


def setting(values, name, kind):
    if name not in values:
        raise ParseError(f"flow settings do not set {name}")
    text = values[name]
    if kind == "layer":
        if not re.fullmatch(r"M\d+", text):
            raise ParseError(f"{name} is '{text}', not a metal layer")
        return text
    try:
        return float(text)
    except ValueError:
        raise ParseError(f"{name} is '{text}', not a number")


# ------------------------------------------------------------------------------
# Expected ports
# ------------------------------------------------------------------------------
def port_bits(buses):
    names = []
    for bus, width in buses:
        names += [bus] if width == 1 else [f"{bus}[{bit}]" for bit in range(width)]
    return names


def prefix_group(name):
    for group in ("req_", "rsp_", "mem_"):
        if name.startswith(group):
            return f"{group}*"
    return "other"


# ------------------------------------------------------------------------------
# Items
# ------------------------------------------------------------------------------
def check_outline(outline, width, height, units):
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    expected = {(0, 0), (round(width * units), 0), (round(width * units), round(height * units)),
                (0, round(height * units))}
    detail = f"die x {min(xs) / units:g} to {max(xs) / units:g} um, y {min(ys) / units:g} to {max(ys) / units:g} um"
    if len(outline) != 4 or set(outline) != expected:
        return False, f"{detail}, {len(outline)} vertices, settings give 0 to {width:g} by 0 to {height:g} um"
    return True, detail


def check_names(signals, supplies, expected):
    missing = sorted(set(expected) - set(signals))
    extra = sorted(set(signals) - set(expected))
    problems = [f"{name} missing" for name in missing] + [f"{name} not a port" for name in extra]
    if problems:
        return False, f"{len(signals)} signal pins for {len(expected)} port bits: {listing(problems)}"
    return True, f"{len(signals)} signal pins, every port bit once, {len(supplies)} supply pins ignored"


def check_counts(signals):
    found = {}
    for name in signals:
        group = prefix_group(name)
        found[group] = found.get(group, 0) + 1
    parts = []
    passed = True
    for _, group, _, buses in INTERFACES:
        wanted = len(port_bits(buses))
        count = found.get(group, 0)
        passed = passed and count == wanted
        parts.append(f"{group} {count}" if count == wanted else f"{group} {count} of {wanted}")
    return passed, ", ".join(parts)


def check_sides(signals, interface_of, side_of):
    problems = []
    per_edge = {}
    for name in sorted(signals):
        if name not in interface_of:
            continue
        wanted = interface_of[name][1]
        if side_of[name] != wanted:
            problems.append(f"{name} on {side_of[name]}, not {wanted}")
        else:
            per_edge[wanted] = per_edge.get(wanted, 0) + 1
    if problems:
        return False, f"{len(problems)} of {len(signals)} off their edge: {listing(problems)}"
    return True, ", ".join(f"{per_edge.get(edge, 0)} {edge}" for _, _, edge, _ in INTERFACES)


def check_layers(signals, interface_of, layer_of_edge):
    # The layer is judged by the interface's edge, not the edge the pin is
    # found on, so that a pin on a wrong edge fails edge_sides alone.
    problems = []
    per_layer = {}
    for name in sorted(signals):
        layers = sorted({layer for _, layer, _ in signals[name]})
        for layer in layers:
            per_layer[layer] = per_layer.get(layer, 0) + 1
        if name not in interface_of:
            continue
        wanted = layer_of_edge[interface_of[name][1]]
        if layers != [wanted]:
            problems.append(f"{name} on {'/'.join(layers)}, not {wanted}")
    allowed = sorted(set(layer_of_edge.values()))
    others = sorted(set(per_layer) - set(allowed))
    if others:
        problems.insert(0, f"layers {' '.join(others)} outside {'/'.join(allowed)}")
    counted = ", ".join(f"{count} on {layer}" for layer, count in sorted(per_layer.items()))
    if problems:
        return False, f"{counted}: {listing(problems)}"
    rule = ", ".join(f"{edge} {layer}" for edge, layer in layer_of_edge.items())
    return True, f"{counted} ({rule})"


def check_overlaps(signals, units):
    boxes = {}
    for name, shapes in signals.items():
        for _, layer, points in shapes:
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            boxes.setdefault(layer, []).append((min(xs), min(ys), max(xs), max(ys), name))

    # Touching shapes on one layer are connected, so they count as overlapping
    problems = []
    for layer, shapes in sorted(boxes.items()):
        shapes.sort()
        for index, (x1, y1, x2, y2, name) in enumerate(shapes):
            for ox1, oy1, ox2, oy2, other in shapes[index + 1:]:
                if ox1 > x2:
                    break
                if other != name and oy1 <= y2 and y1 <= oy2:
                    problems.append(f"{name} and {other} on {layer} at ({ox1 / units:.3f}, {oy1 / units:.3f})")
    if problems:
        noun = "pair" if len(problems) == 1 else "pairs"
        return False, f"{len(problems)} overlapping {noun}: {listing(problems)}"
    return True, f"no two of {len(signals)} pins share metal on one layer"


def check_handshake(signals, side_of, middle_x, units):
    problems = []
    centres = {}
    for name in HANDSHAKE:
        if name not in signals:
            problems.append(f"{name} missing")
            continue
        if side_of[name] != "south":
            problems.append(f"{name} on {side_of[name]}")
            continue
        x1, _, x2, _ = bounding_box(signals[name])
        centres[name] = (x1 + x2) / 2 / units
        if abs(centres[name] - middle_x) > HANDSHAKE_REACH:
            problems.append(f"{name} {abs(centres[name] - middle_x):.3f} um from x {middle_x:.3f}")
    if not centres:
        return False, listing(problems)

    first = min(centres, key=centres.get)
    last = max(centres, key=centres.get)
    low, high = centres[first], centres[last]
    between = []
    for name in sorted(signals):
        if name in HANDSHAKE or side_of[name] != "south":
            continue
        x1, _, x2, _ = bounding_box(signals[name])
        if low < (x1 + x2) / 2 / units < high:
            between.append(name)
    if between:
        noun = "pin" if len(between) == 1 else "pins"
        problems.append(f"{len(between)} other {noun} between {first} and {last} "
                        f"(x {low:.3f} to {high:.3f} um): {', '.join(between[:3])}")
    if problems:
        return False, listing(problems)
    return True, (f"{len(centres)} pins from x {low:.3f} to {high:.3f} um, within {HANDSHAKE_REACH:g} um "
                  f"of x {middle_x:g}, no other pin between")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def check(path):
    values = read_settings(SETTINGS)
    width = setting(values, "die_width", "number")
    height = setting(values, "die_height", "number")
    middle_x = setting(values, "request_middle_x", "number")
    horizontal = setting(values, "pin_layer_horizontal_edge", "layer")
    vertical = setting(values, "pin_layer_vertical_edge", "layer")
    layer_of_edge = {"south": horizontal, "north": horizontal, "west": vertical, "east": vertical}

    units, outline, pins, _ = read_def(path)
    signals = {name: shapes for name, (supply, shapes) in pins.items() if not supply}
    supplies = sorted(name for name, (supply, _) in pins.items() if supply)
    if not signals:
        raise ParseError(f"{path}: no signal pin in PINS")
    named_edges = edges(outline)
    side_of = {name: edge_of(shapes, named_edges, EDGE_DISTANCE * units) for name, shapes in signals.items()}

    interface_of = {}
    for interface, _, edge, buses in INTERFACES:
        for name in port_bits(buses):
            interface_of[name] = (interface, edge)

    return [
        ("outline",) + check_outline(outline, width, height, units),
        ("pin_names",) + check_names(signals, supplies, interface_of),
        ("interface_counts",) + check_counts(signals),
        ("edge_sides",) + check_sides(signals, interface_of, side_of),
        ("pin_layers",) + check_layers(signals, interface_of, layer_of_edge),
        ("pin_overlaps",) + check_overlaps(signals, units),
        ("handshake_group",) + check_handshake(signals, side_of, middle_x, units),
    ]


def main():
    if len(sys.argv) != 2:
        print("usage: pin_sides.py ROUTED.def", file=sys.stderr)
        return 1
    try:
        results = check(sys.argv[1])
    except (ParseError, OSError) as error:
        results = [("parse", False, str(error))]
    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL':<4} {name:<24} {detail}")
    failed = sum(1 for _, passed, _ in results if not passed)
    print(f"pin_sides.py: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
